// Deposit partition: TSC weights, nine multiplier columns, nine grid banks and the drain.
module deposit #(
  parameter int COLUMNS = 9
) (
  input  logic         clk,
  input  logic         rst_n,

  // particles from the level router
  input  logic         particle_valid,
  output logic         particle_ready,
  input  logic [66:0]  particle_data,

  // drain chain, west
  input  logic         drain_in_valid,
  output logic         drain_in_ready,
  input  logic [255:0] drain_in_data,
  input  logic         drain_in_last,

  // drain chain, east
  output logic         drain_out_valid,
  input  logic         drain_out_ready,
  output logic [255:0] drain_out_data,
  output logic         drain_out_last,

  // test
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,                 // the partition has no synchronizer to bypass
  input  logic [3:0]   scan_in,                   // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Nine columns take one z-plane a cycle. With fewer, one cycle's products can span two
  // planes and meet in one bank, which the banks do not arbitrate.
  if (COLUMNS != 9) begin : g_columns_unsupported
    deposit_columns_must_be_nine u_stop ();
  end

  assign scan_out = 4'd0;

  // RESET
  logic reset_n;
  logic clearing;
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Every bank word is written to zero after reset. Particles are held off meanwhile by
  // keeping the particle buffer in reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // INPUT BUFFERS
  logic         particle_present;
  logic         particle_take;
  logic [66:0]  particle;
  logic         upstream_valid;
  logic         upstream_ready;
  logic [255:0] upstream_data;
  logic         upstream_last;

  skid_buffer #(
    .WIDTH (67)
  ) u_particle_buffer (
    .clk       (clk),
    .rst_n     (reset_n & !clearing),
    .scan_en   (scan_en),
    .in_valid  (particle_valid),
    .in_ready  (particle_ready),
    .in_data   (particle_data),
    .out_valid (particle_present),
    .out_ready (particle_take),
    .out_data  (particle)
  );

  skid_buffer #(
    .WIDTH (257)
  ) u_drain_in_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (drain_in_valid),
    .in_ready  (drain_in_ready),
    .in_data   ({drain_in_last, drain_in_data}),
    .out_valid (upstream_valid),
    .out_ready (upstream_ready),
    .out_data  ({upstream_last, upstream_data})
  );

  // ISSUE
  // A particle of the next tile waits while its last word, the one at the highest
  // (lx, ly, lz) of its footprint, is not yet drained. A new particle starts every third
  // cycle at most.
  logic       drain_busy;
  logic [8:0] drain_beats;
  logic [2:0] plane_1;                            // one-hot plane at stage 2: -1, +1, 0
  logic       close;
  logic       issue;
  logic       blocked;
  logic [10:0] last_word;

  function automatic logic [5:0] last_column(input logic [3:0] offset);
    // 9 floor(l / 3) + (l mod 3) at l = offset + 2
    case (offset)
      4'd0:    last_column = 6'd2;
      4'd1:    last_column = 6'd9;
      4'd2:    last_column = 6'd10;
      4'd3:    last_column = 6'd11;
      4'd4:    last_column = 6'd18;
      4'd5:    last_column = 6'd19;
      4'd6:    last_column = 6'd20;
      4'd7:    last_column = 6'd27;
      4'd8:    last_column = 6'd28;
      default: last_column = 6'd29;
    endcase
  endfunction

  assign last_word = 11'd144 * (11'(particle[41:39]) + 11'd1)
                   + 11'd4 * 11'(last_column(particle[37:34]))
                   + 11'(last_column(particle[33:30]));

  assign blocked = drain_busy & (last_word >= {drain_beats, 2'd0});
  assign close = particle_present & particle[66] & !drain_busy;
  assign issue = particle_present & !particle[66] & !plane_1[0] & !plane_1[1] & !blocked;
  assign particle_take = close | issue;

  // PLANE SEQUENCE
  logic [2:0] plane_2;
  logic [2:0] plane_3;
  logic [2:0] plane_4;
  logic [2:0] plane_5;
  logic [2:0] plane_6;
  logic       deposit_7;
  logic       pipeline_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plane_1 <= 3'd0;
      plane_2 <= 3'd0;
      plane_3 <= 3'd0;
      plane_4 <= 3'd0;
      plane_5 <= 3'd0;
      plane_6 <= 3'd0;
      deposit_7 <= 1'b0;
    end else begin
      plane_1 <= {plane_1[1:0], issue};
      plane_2 <= plane_1;
      plane_3 <= plane_2;
      plane_4 <= plane_3;
      plane_5 <= plane_4;
      plane_6 <= plane_5;
      deposit_7 <= |plane_6;
    end
  end

  assign pipeline_empty = !(|{plane_1, plane_2, plane_3, plane_4, plane_5, plane_6, deposit_7});

  // WEIGHTS
  logic [2:0][2:0][15:0] weight;
  logic [23:0]           charge;
  logic [2:0]            x_rotate;
  logic [2:0]            y_rotate;
  logic [1:0]            x_base;
  logic [1:0]            y_base;
  logic [3:0]            z_offset;

  deposit_weights u_weights (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .load     (issue),
    .particle (particle[65:0]),
    .weight   (weight),
    .charge   (charge),
    .x_rotate (x_rotate),
    .y_rotate (y_rotate),
    .x_base   (x_base),
    .y_base   (y_base),
    .z_offset (z_offset)
  );

  // PLANE TAGS
  // x rotation, y rotation, bases and lz follow each plane from stage 2 to the banks.
  typedef struct packed {
    logic [2:0] x_rotate;
    logic [2:0] y_rotate;
    logic [1:0] x_base;
    logic [1:0] y_base;
    logic [3:0] z_local;
  } tag_t;

  tag_t tag_2;
  tag_t tag_3;
  tag_t tag_4;
  tag_t tag_5;
  tag_t tag_6;

  always_ff @(posedge clk) begin
    tag_2.x_rotate <= x_rotate;
    tag_2.y_rotate <= y_rotate;
    tag_2.x_base <= x_base;
    tag_2.y_base <= y_base;
    tag_2.z_local <= z_offset + {2'd0, plane_1[1], plane_1[2]};
    tag_3 <= tag_2;
    tag_4 <= tag_3;
    tag_5 <= tag_4;
    tag_6 <= tag_5;
  end

  // WEIGHT PRODUCTS
  logic [2:0][2:0][15:0] wxy;
  logic signed [23:0]    wzq;
  logic [23:0]           charge_held;

  deposit_products u_products (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .plane       (plane_1),
    .plane_held  (plane_2),
    .weight      (weight),
    .charge      (charge),
    .wxy         (wxy),
    .wzq         (wzq),
    .charge_held (charge_held)
  );

  // COLUMNS
  logic [2:0][2:0][23:0] column_deposit;          // [j + 1][i + 1]

  for (genvar j = 0; j < 3; j++) begin : g_row
    for (genvar i = 0; i < 3; i++) begin : g_column
      deposit_column u_column (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .load    (|plane_3),
        .wxy     (wxy[j][i]),
        .wzq     (wzq),
        .deposit (column_deposit[j][i])
      );
    end
  end

  // X ROTATION
  // Column i goes to bank column (ox + i + 1) mod 3.
  logic                  shift_clk;
  logic [2:0][2:0][23:0] shifted;                 // [j + 1][bank x]

  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (|plane_4),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (shift_clk)
  );

  for (genvar j = 0; j < 3; j++) begin : g_shift_row
    for (genvar x = 0; x < 3; x++) begin : g_shift_bank
      always_ff @(posedge shift_clk) begin
        shifted[j][x] <= ({24{tag_4.x_rotate[x]}} & column_deposit[j][0])
                       | ({24{tag_4.x_rotate[(x + 2) % 3]}} & column_deposit[j][1])
                       | ({24{tag_4.x_rotate[(x + 1) % 3]}} & column_deposit[j][2]);
      end
    end
  end

  // REMAINDER
  logic [2:0][2:0][23:0] finished;                // [j + 1][bank x]

  deposit_remainder u_remainder (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .plane     (plane_5),
    .x_rotate  (tag_5.x_rotate),
    .charge    (charge_held),
    .value_in  (shifted),
    .value_out (finished)
  );

  // DRAIN
  logic [8:0]       drain_read;
  logic [8:0][6:0]  drain_address;
  logic             drain_capture;
  logic [8:0][63:0] bank_data;
  logic             sum_valid;
  logic             sum_ready;
  logic [255:0]     sum_data;
  logic             sum_last;

  deposit_drain u_drain (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .close          (close),
    .pipeline_empty (pipeline_empty),
    .deposit_read   (|plane_6),
    .busy           (drain_busy),
    .beats_done     (drain_beats),
    .read_enable    (drain_read),
    .read_address   (drain_address),
    .capture        (drain_capture),
    .bank_data      (bank_data),
    .upstream_valid (upstream_valid),
    .upstream_ready (upstream_ready),
    .upstream_data  (upstream_data),
    .upstream_last  (upstream_last),
    .sum_valid      (sum_valid),
    .sum_ready      (sum_ready),
    .sum_data       (sum_data),
    .sum_last       (sum_last)
  );

  skid_buffer #(
    .WIDTH (257)
  ) u_drain_out_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (sum_valid),
    .in_ready  (sum_ready),
    .in_data   ({sum_last, sum_data}),
    .out_valid (drain_out_valid),
    .out_ready (drain_out_ready),
    .out_data  ({drain_out_last, drain_out_data})
  );

  // BANKS
  // Bank (bx, by) is number bx + 3 by. The y rotation sends row j to bank row
  // (oy + j + 1) mod 3. The word holds cells lx = 3 (x_base + (bx < ox mod 3)) + bx and
  // the same on y.
  for (genvar y = 0; y < 3; y++) begin : g_bank_row
    for (genvar x = 0; x < 3; x++) begin : g_bank
      logic [23:0] value;
      logic [1:0]  x_word;
      logic [1:0]  y_word;
      logic [6:0]  address;

      assign value = ({24{tag_6.y_rotate[y] & |plane_6}} & finished[0][x])
                   | ({24{tag_6.y_rotate[(y + 2) % 3] & |plane_6}} & finished[1][x])
                   | ({24{tag_6.y_rotate[(y + 1) % 3] & |plane_6}} & finished[2][x]);

      if (x == 0) begin : g_x_first
        assign x_word = tag_6.x_base + 2'(tag_6.x_rotate[1] | tag_6.x_rotate[2]);
      end else if (x == 1) begin : g_x_middle
        assign x_word = tag_6.x_base + 2'(tag_6.x_rotate[2]);
      end else begin : g_x_last
        assign x_word = tag_6.x_base;
      end

      if (y == 0) begin : g_y_first
        assign y_word = tag_6.y_base + 2'(tag_6.y_rotate[1] | tag_6.y_rotate[2]);
      end else if (y == 1) begin : g_y_middle
        assign y_word = tag_6.y_base + 2'(tag_6.y_rotate[2]);
      end else begin : g_y_last
        assign y_word = tag_6.y_base;
      end

      assign address = {tag_6.z_local[3:1], y_word, x_word};

      deposit_bank u_bank (
        .clk             (clk),
        .reset_n         (reset_n),
        .deposit_valid   (|plane_6),
        .deposit_address (address),
        .deposit_half    (tag_6.z_local[0]),
        .deposit_value   (value),
        .drain_read      (drain_read[x + 3*y]),
        .drain_address   (drain_address[x + 3*y]),
        .clear           (clearing),
        .clear_address   (clear_address),
        .drain_capture   (drain_capture),
        .read_data       (bank_data[x + 3*y])
      );
    end
  end

endmodule
