// Register file wrapper, one read and one write port

module rpl_regfile_1r1w #(
  parameter int WORDS = 128,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata
);

  logic [BITS-1:0] macro_rdata;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({BITS{1'b1}})
  );

  // Register read data beside the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
