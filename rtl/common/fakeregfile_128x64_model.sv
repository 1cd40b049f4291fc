// Behavioural model of the kit's fakeregfile_128x64 macro for simulation.
// The file is named apart from the macro so that it is never taken for a design source.
/* verilator lint_off DECLFILENAME */
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [127:0][63:0] memory;

  // A read on the edge of a write to the same word returns the old word, because the
  // write lands through a nonblocking update.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */
