// Single-port SRAM wrapper

module rpl_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic                     clk,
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
  // The macro output holds between reads, so the register can load every cycle.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
