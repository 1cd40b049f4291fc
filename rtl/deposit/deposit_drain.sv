// Drain of a closed tile: four words a beat in drain order, summed with the upstream beat.
module deposit_drain (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  // control
  input  logic           close,                   // close token taken this cycle
  input  logic           pipeline_empty,          // no deposit of the closed tile in flight
  input  logic           deposit_read,            // deposits read every bank this cycle
  output logic           busy,
  output logic [8:0]     beats_done,              // beats read, captured and cleared

  // banks
  output logic [8:0]     read_enable,
  output logic [8:0][6:0] read_address,
  output logic           capture,
  input  logic [8:0][63:0] bank_data,

  // upstream beats
  input  logic           upstream_valid,
  output logic           upstream_ready,
  input  logic [255:0]   upstream_data,
  input  logic           upstream_last,

  // summed beats
  output logic           sum_valid,
  input  logic           sum_ready,
  output logic [255:0]   sum_data,
  output logic           sum_last
);

  localparam logic [8:0] BEATS = 9'd288;

  // STATE
  logic       pending;                            // waiting for the pipeline to empty
  logic       active;
  logic [8:0] start_bank;                         // one-hot bank of the beat's first word
  logic [6:0] start_address;
  logic       read_pending;                       // a read is on the bank outputs
  logic [8:0] read_start_bank;
  logic       read_last;
  logic       held_valid;
  logic       held_last;
  logic [3:0][63:0] held_words;

  logic       held_free;
  logic       held_moves;
  logic [8:0] next_bank;
  logic [6:0] next_address;
  logic [8:0] issue_bank;
  logic [6:0] issue_address;
  logic [6:0] issue_address_wrapped;
  logic [8:0] issue_count;
  logic       issue;

  assign busy = pending | active;

  assign held_moves = held_valid & upstream_valid & sum_ready;
  assign held_free = !held_valid | held_moves;

  // A read is issued before it is known that its data can be held. When it can't, the
  // read is dropped without clearing its words, and the same beat is read again.
  assign capture = read_pending & held_free;

  // four words on from the first word of the beat: bank + 4, or bank - 5 on the next address
  assign next_bank = {start_bank[4:0], start_bank[8:5]};
  assign next_address = start_address + 7'(|start_bank[8:5]);

  assign issue_bank = capture ? next_bank : start_bank;
  assign issue_address = capture ? next_address : start_address;
  assign issue_address_wrapped = issue_address + 7'd1;
  assign issue_count = beats_done + 9'(capture);
  assign issue = active & !deposit_read & held_free & (issue_count != BEATS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      read_pending <= 1'b0;
      held_valid <= 1'b0;
      beats_done <= 9'd0;
      start_bank <= 9'd1;
      start_address <= 7'd0;
    end else begin
      if (close) begin
        pending <= 1'b1;
        beats_done <= 9'd0;
        start_bank <= 9'd1;
        start_address <= 7'd0;
      end else if (pending & pipeline_empty) begin
        pending <= 1'b0;
        active <= 1'b1;
      end else if (capture) begin
        beats_done <= issue_count;
        start_bank <= next_bank;
        start_address <= next_address;
        if (issue_count == BEATS) begin
          active <= 1'b0;
        end
      end
      read_pending <= issue;
      if (capture) begin
        held_valid <= 1'b1;
      end else if (held_moves) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_start_bank <= issue_bank;
    read_last <= issue_count == BEATS - 9'd1;
  end

  // BANK READS
  // Bank b holds word m of the beat when the first word is in bank b - m, m = 0 to 3.
  // Banks below the first bank hold words of the next address.
  for (genvar bank = 0; bank < 9; bank++) begin : g_bank
    logic in_beat;
    logic wrapped;

    assign in_beat = issue_bank[bank] | issue_bank[(bank + 8) % 9]
                   | issue_bank[(bank + 7) % 9] | issue_bank[(bank + 6) % 9];
    if (bank < 8) begin : g_below
      assign wrapped = |issue_bank[8:bank+1];
    end else begin : g_last
      assign wrapped = 1'b0;
    end

    assign read_enable[bank] = issue & in_beat;
    assign read_address[bank] = wrapped ? issue_address_wrapped : issue_address;
  end

  // HELD BEAT
  logic held_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (capture),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (held_clk)
  );

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [63:0] selected;

    always_comb begin
      selected = 64'd0;
      for (int bank = 0; bank < 9; bank++) begin
        selected = selected | ({64{read_start_bank[(bank + 9 - word) % 9]}} & bank_data[bank]);
      end
    end

    always_ff @(posedge held_clk) begin
      held_words[word] <= selected;
    end
  end

  always_ff @(posedge held_clk) begin
    held_last <= read_last;
  end

  // SUM WITH THE UPSTREAM BEAT
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign sum_data[32*lane +: 32] = held_words[lane/2][32*(lane%2) +: 32] + upstream_data[32*lane +: 32];
  end

  assign sum_valid = held_valid & upstream_valid;
  assign sum_last = held_last | upstream_last;
  assign upstream_ready = held_valid & sum_ready;

endmodule
