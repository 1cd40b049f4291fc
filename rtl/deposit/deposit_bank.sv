// Grid bank with its accumulator: read, then add into one half and write back.
module deposit_bank (
  input  logic        clk,
  input  logic        reset_n,

  // read stage
  input  logic        deposit_valid,
  input  logic [6:0]  deposit_address,
  input  logic        deposit_half,               // lz mod 2
  input  logic [23:0] deposit_value,              // zero without a deposit
  input  logic        drain_read,
  input  logic [6:0]  drain_address,
  input  logic        clear,
  input  logic [6:0]  clear_address,

  // write stage
  input  logic        drain_capture,              // the drain took last cycle's read
  output logic [63:0] read_data
);

  // WRITE STAGE REGISTERS
  logic        deposit_write;
  logic        drain_write;
  logic        clear_write;
  logic [6:0]  write_address;
  logic        write_half;
  logic [23:0] write_value;
  logic        use_forward;
  logic        use_read;
  logic [63:0] forward_word;

  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [63:0] write_data;
  logic        same_word;

  assign read_enable = deposit_valid | drain_read;
  assign read_address = deposit_valid ? deposit_address : drain_address;
  assign write_enable = deposit_write | clear_write | (drain_write & drain_capture);

  // The macro returns the old word when a word is read on the edge that writes it, so
  // that word is taken from the forward register instead.
  assign same_word = write_enable & (write_address == deposit_address);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deposit_write <= 1'b0;
      drain_write <= 1'b0;
      clear_write <= 1'b0;
    end else begin
      deposit_write <= deposit_valid;
      drain_write <= drain_read;
      clear_write <= clear;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= clear ? clear_address : read_address;
    write_half <= deposit_valid & deposit_half;
    write_value <= deposit_value;
    use_forward <= deposit_valid & same_word;
    use_read <= deposit_valid & !same_word;
  end

  // ACCUMULATE
  // Drain and clear writes select neither word, add a zero value and take the low half,
  // so they write zero without depending on the plane tags.
  logic [63:0] current;
  logic [31:0] operand;
  logic [31:0] sum;

  assign current = ({64{use_forward}} & forward_word) | ({64{use_read}} & read_data);
  assign operand = write_half ? current[63:32] : current[31:0];
  assign sum = operand + {{8{write_value[23]}}, write_value};
  assign write_data = write_half ? {sum, current[31:0]} : {current[63:32], sum};

  always_ff @(posedge clk) begin
    forward_word <= write_data;
  end

  // MACRO
  regfile_128x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
