// Falcon-RPL replication slice

module falcon_rpl #(
  parameter int WINDOW_BYTES = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [5:0]   in_bytes,

  input  logic         cl_valid,
  output logic         cl_ready,
  input  logic [2:0]   cl_port,
  input  logic [13:0]  cl_slice,
  input  logic [2:0]   cl_profile,
  input  logic         cl_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [5:0]   out_bytes,
  output logic         out_last,
  output logic [2:0]   out_port,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // Synchronize both resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  rpl_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rpl_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // Configuration and events
  logic         cfg_valid;
  logic         cfg_open;
  logic         cfg_epoch;
  logic [55:0]  cfg_offset;
  logic [55:0]  cfg_span;
  logic [111:0] cfg_slice;
  logic [55:0]  cfg_previous_offset;
  logic [55:0]  cfg_previous_span;
  logic [111:0] cfg_previous_slice;
  logic         cfg_previous_used;
  logic         cfg_current_used;
  logic         ev_packet;
  logic         ev_beat;
  logic         ev_copy;
  logic [2:0]   ev_port;
  logic         ev_empty;
  logic [8:0]   free_cells;

  // Writer and allocator
  logic         in_ready_q;
  logic         cl_ready_q;
  logic         alloc_valid;
  logic [7:0]   alloc_cell;
  logic         alloc_take;
  logic         rc_write;
  logic         rc_first;
  logic         rc_drop;
  logic [7:0]   rc_cell;
  logic [3:0]   rc_count;
  logic         dec_valid;
  logic [7:0]   dec_cell;
  logic         dec_zero;
  logic [3:0]   free_valid;
  logic [31:0]  free_cell;

  // Write queue and link writes
  logic [3:0]    wq_valid;
  logic [31:0]   wq_cell;
  logic [1023:0] wq_data;
  logic [3:0]    wq_done;
  logic          lw_valid;
  logic [7:0]    lw_cell;
  logic [31:0]   lw_data;
  logic          lw_done;

  // Copy queue
  logic         dq_valid;
  logic [127:0] dq_data;
  logic         dq_ready;
  logic         pop_valid;
  logic [127:0] pop_data;
  logic         pop_ready;

  // Read requests and steps
  logic [2:0]   rq_valid;
  logic [5:0]   rq_bank;
  logic [23:0]  rq_cell;
  logic [2:0]   rq_repeat;
  logic         st_valid;
  logic         st_first;
  logic         st_last;
  logic [5:0]   st_p;
  logic [4:0]   st_a;
  logic [5:0]   st_q;
  logic [5:0]   st_c;
  logic [2:0]   st_port;

  // Link reads
  logic         sl_valid;
  logic [7:0]   sl_cell;
  logic         sl_rdata_valid;
  logic [31:0]  sl_rdata;
  logic         wl_valid;
  logic [7:0]   wl_cell;
  logic         wl_ready;
  logic         wl_rdata_valid;
  logic [31:0]  wl_rdata;

  // Read data path
  logic [1023:0] rd_data;
  logic [767:0]  lane_data;
  logic          ln_valid;
  logic          ln_first;
  logic          ln_last;
  logic [5:0]    ln_p;
  logic [4:0]    ln_a;
  logic [5:0]    ln_q;
  logic [5:0]    ln_c;
  logic [2:0]    ln_port;
  logic          bt_valid;
  logic [255:0]  bt_data;
  logic [5:0]    bt_bytes;
  logic          bt_last;
  logic [2:0]    bt_port;
  logic          credit_return;

  // Gate the ready outputs with the reset
  // The synchronized reset asserts asynchronously, so no transfer completes at the
  // first edge of a reset.
  assign in_ready = in_ready_q & core_rst_sync_n;
  assign cl_ready = cl_ready_q & core_rst_sync_n;

  rpl_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_bytes    (in_bytes),
    .in_ready_q  (in_ready_q),
    .cl_valid    (cl_valid),
    .cl_port     (cl_port),
    .cl_slice    (cl_slice),
    .cl_profile  (cl_profile),
    .cl_last     (cl_last),
    .cl_ready_q  (cl_ready_q),
    .cfg_valid   (cfg_valid),
    .cfg_open    (cfg_open),
    .cfg_epoch   (cfg_epoch),
    .cfg_offset  (cfg_offset),
    .cfg_span    (cfg_span),
    .cfg_slice   (cfg_slice),
    .cfg_previous_offset (cfg_previous_offset),
    .cfg_previous_span   (cfg_previous_span),
    .cfg_previous_slice  (cfg_previous_slice),
    .cfg_previous_used (cfg_previous_used),
    .cfg_current_used  (cfg_current_used),
    .alloc_valid (alloc_valid),
    .alloc_cell  (alloc_cell),
    .alloc_take  (alloc_take),
    .rc_write    (rc_write),
    .rc_first    (rc_first),
    .rc_drop     (rc_drop),
    .rc_cell     (rc_cell),
    .rc_count    (rc_count),
    .wq_valid    (wq_valid),
    .wq_cell     (wq_cell),
    .wq_data     (wq_data),
    .wq_done     (wq_done),
    .lw_valid    (lw_valid),
    .lw_cell     (lw_cell),
    .lw_data     (lw_data),
    .lw_done     (lw_done),
    .dq_valid    (dq_valid),
    .dq_data     (dq_data),
    .dq_ready    (dq_ready),
    .ev_packet   (ev_packet),
    .ev_empty    (ev_empty)
  );

  rpl_cell_alloc u_cell_alloc (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .alloc_valid (alloc_valid),
    .alloc_cell  (alloc_cell),
    .alloc_take  (alloc_take),
    .free_valid  (free_valid),
    .free_cell   (free_cell),
    .rc_write    (rc_write),
    .rc_first    (rc_first),
    .rc_drop     (rc_drop),
    .rc_cell     (rc_cell),
    .rc_count    (rc_count),
    .dec_valid   (dec_valid),
    .dec_cell    (dec_cell),
    .dec_zero    (dec_zero),
    .free_cells  (free_cells)
  );

  rpl_cell_buffer u_cell_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .rq_valid       (rq_valid),
    .rq_bank        (rq_bank),
    .rq_cell        (rq_cell),
    .rq_repeat      (rq_repeat),
    .wq_valid       (wq_valid),
    .wq_cell        (wq_cell),
    .wq_data        (wq_data),
    .wq_done        (wq_done),
    .rd_data        (rd_data),
    .sl_valid       (sl_valid),
    .sl_cell        (sl_cell),
    .sl_rdata_valid (sl_rdata_valid),
    .sl_rdata       (sl_rdata),
    .wl_valid       (wl_valid),
    .wl_cell        (wl_cell),
    .wl_ready       (wl_ready),
    .wl_rdata_valid (wl_rdata_valid),
    .wl_rdata       (wl_rdata),
    .lw_valid       (lw_valid),
    .lw_cell        (lw_cell),
    .lw_data        (lw_data),
    .lw_done        (lw_done)
  );

  rpl_copy_queue u_copy_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .push_valid (dq_valid),
    .push_data  (dq_data),
    .push_ready (dq_ready),
    .pop_valid  (pop_valid),
    .pop_data   (pop_data),
    .pop_ready  (pop_ready)
  );

  rpl_scheduler #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_scheduler (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .pop_valid      (pop_valid),
    .pop_data       (pop_data),
    .pop_ready      (pop_ready),
    .rq_valid       (rq_valid),
    .rq_bank        (rq_bank),
    .rq_cell        (rq_cell),
    .rq_repeat      (rq_repeat),
    .st_valid       (st_valid),
    .st_first       (st_first),
    .st_last        (st_last),
    .st_p           (st_p),
    .st_a           (st_a),
    .st_q           (st_q),
    .st_c           (st_c),
    .st_port        (st_port),
    .sl_valid       (sl_valid),
    .sl_cell        (sl_cell),
    .sl_rdata_valid (sl_rdata_valid),
    .sl_rdata       (sl_rdata),
    .wl_valid       (wl_valid),
    .wl_cell        (wl_cell),
    .wl_ready       (wl_ready),
    .wl_rdata_valid (wl_rdata_valid),
    .wl_rdata       (wl_rdata),
    .dec_valid      (dec_valid),
    .dec_cell       (dec_cell),
    .dec_zero       (dec_zero),
    .free_valid     (free_valid),
    .free_cell      (free_cell),
    .credit_return  (credit_return)
  );

  rpl_read_lanes u_read_lanes (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .rq_valid  (rq_valid),
    .rq_bank   (rq_bank),
    .st_valid  (st_valid),
    .st_first  (st_first),
    .st_last   (st_last),
    .st_p      (st_p),
    .st_a      (st_a),
    .st_q      (st_q),
    .st_c      (st_c),
    .st_port   (st_port),
    .rd_data   (rd_data),
    .lane_data (lane_data),
    .ln_valid  (ln_valid),
    .ln_first  (ln_first),
    .ln_last   (ln_last),
    .ln_p      (ln_p),
    .ln_a      (ln_a),
    .ln_q      (ln_q),
    .ln_c      (ln_c),
    .ln_port   (ln_port)
  );

  rpl_realigner #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_realigner (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .lane_data (lane_data),
    .ln_valid  (ln_valid),
    .ln_first  (ln_first),
    .ln_last   (ln_last),
    .ln_p      (ln_p),
    .ln_a      (ln_a),
    .ln_q      (ln_q),
    .ln_c      (ln_c),
    .ln_port   (ln_port),
    .bt_valid  (bt_valid),
    .bt_data   (bt_data),
    .bt_bytes  (bt_bytes),
    .bt_last   (bt_last),
    .bt_port   (bt_port)
  );

  rpl_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .bt_valid      (bt_valid),
    .bt_data       (bt_data),
    .bt_bytes      (bt_bytes),
    .bt_last       (bt_last),
    .bt_port       (bt_port),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_bytes     (out_bytes),
    .out_last      (out_last),
    .out_port      (out_port),
    .credit_return (credit_return),
    .ev_beat       (ev_beat),
    .ev_copy       (ev_copy),
    .ev_port       (ev_port)
  );

  rpl_regs u_regs (
    .apb_clk         (apb_clk),
    .apb_rst_sync_n  (apb_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_valid       (cfg_valid),
    .cfg_open        (cfg_open),
    .cfg_epoch       (cfg_epoch),
    .cfg_offset      (cfg_offset),
    .cfg_span        (cfg_span),
    .cfg_slice       (cfg_slice),
    .cfg_previous_offset (cfg_previous_offset),
    .cfg_previous_span   (cfg_previous_span),
    .cfg_previous_slice  (cfg_previous_slice),
    .cfg_previous_used   (cfg_previous_used),
    .cfg_current_used    (cfg_current_used),
    .ev_packet       (ev_packet),
    .ev_beat         (ev_beat),
    .ev_copy         (ev_copy),
    .ev_port         (ev_port),
    .ev_empty        (ev_empty),
    .free_cells      (free_cells)
  );

  // Drive scan outputs low until the flow stitches the chains
  assign scan_out = '0;

endmodule
