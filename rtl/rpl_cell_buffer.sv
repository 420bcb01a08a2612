// Cell buffer banks and link RAM

module rpl_cell_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [2:0]    rq_valid,
  input  logic [5:0]    rq_bank,
  input  logic [23:0]   rq_cell,
  input  logic [2:0]    rq_repeat,

  input  logic [3:0]    wq_valid,
  input  logic [31:0]   wq_cell,
  input  logic [1023:0] wq_data,
  output logic [3:0]    wq_done,

  output logic [1023:0] rd_data,

  input  logic          sl_valid,
  input  logic [7:0]    sl_cell,
  output logic          sl_rdata_valid,
  output logic [31:0]   sl_rdata,

  input  logic          wl_valid,
  input  logic [7:0]    wl_cell,
  output logic          wl_ready,
  output logic          wl_rdata_valid,
  output logic [31:0]   wl_rdata,

  input  logic          lw_valid,
  input  logic [7:0]    lw_cell,
  input  logic [31:0]   lw_data,
  output logic          lw_done
);

  // Arbitrate each bank, reads first
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0] hit;
    logic       read;
    logic [7:0] read_cell;
    logic       reuse;
    logic       macro_read;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       read_taken;
    logic       read_clk;

    // Lanes naming one bank always name one cell, so their cells are ORed.
    always_comb begin
      read_cell = '0;
      for (int lane = 0; lane < 3; lane++) begin
        hit[lane] = rq_valid[lane] & (rq_bank[2*lane +: 2] == 2'(b));
        if (hit[lane]) begin
          read_cell = read_cell | rq_cell[8*lane +: 8];
        end
      end
    end

    // Serve a repeated read from the read-data registers
    // They load only after a macro read, so they still hold the beat that a lane
    // read in the cycle before. Copies of one packet that read the same beat in
    // a row then leave the bank free for the write queue.
    assign read = |hit;
    assign reuse = |(hit & rq_repeat);
    assign macro_read = read & ~reuse;
    assign ce = macro_read | wq_valid[b];
    assign we = ~macro_read & wq_valid[b];
    assign addr = macro_read ? read_cell : wq_cell[8*b +: 8];
    assign wq_done[b] = we;

    // Clock the read-data registers after macro reads only
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_taken <= 1'b0;
      end else begin
        read_taken <= macro_read;
      end
    end

    rpl_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_taken),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    rpl_sram_sp #(
      .WORDS (256),
      .BITS  (128)
    ) u_bank_lo (
      .clk      (clk),
      .read_clk (read_clk),
      .ce       (ce),
      .we       (we),
      .addr     (addr),
      .wdata    (wq_data[256*b +: 128]),
      .rdata    (rd_data[256*b +: 128])
    );

    rpl_sram_sp #(
      .WORDS (256),
      .BITS  (128)
    ) u_bank_hi (
      .clk      (clk),
      .read_clk (read_clk),
      .ce       (ce),
      .we       (we),
      .addr     (addr),
      .wdata    (wq_data[256*b+128 +: 128]),
      .rdata    (rd_data[256*b+128 +: 128])
    );
  end

  // Arbitrate the link RAM: scheduler, writer, walker
  logic        link_ce;
  logic        link_we;
  logic [7:0]  link_addr;
  logic [31:0] link_rdata;

  assign lw_done = lw_valid & ~sl_valid;
  assign wl_ready = wl_valid & ~sl_valid & ~lw_valid;
  assign link_ce = sl_valid | lw_valid | wl_valid;
  assign link_we = lw_done;
  assign link_addr = sl_valid ? sl_cell : lw_valid ? lw_cell : wl_cell;

  rpl_sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_link (
    .clk      (clk),
    .read_clk (clk),
    .ce       (link_ce),
    .we       (link_we),
    .addr     (link_addr),
    .wdata    (lw_data),
    .rdata    (link_rdata)
  );

  // Flag link data two cycles after the grant
  logic sl_pending;
  logic wl_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_pending <= 1'b0;
      wl_pending <= 1'b0;
      sl_rdata_valid <= 1'b0;
      wl_rdata_valid <= 1'b0;
    end else begin
      sl_pending <= sl_valid;
      wl_pending <= wl_ready;
      sl_rdata_valid <= sl_pending;
      wl_rdata_valid <= wl_pending;
    end
  end

  assign sl_rdata = link_rdata;
  assign wl_rdata = link_rdata;

endmodule
