// Single-port SRAM wrapper

module rpl_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic                     clk,
  input  logic                     read_clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  logic [BITS-1:0] macro_rdata;

  // Pick the macro by word width
  if (BITS == 128) begin : g_macro
    fakeram_256x128 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end else begin : g_macro
    fakeram7_256x32 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end

  // Register read data beside the macro
  // read_clk is clk itself, or a gated clock that ticks only after a read so
  // that the register holds the last word read.
  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
