// Falcon-RPL latency bench

`timescale 1ns / 1ps

module latency_tb;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;
  logic [5:0]   in_bytes = '0;
  logic         cl_valid = 1'b0;
  logic         cl_ready;
  logic [2:0]   cl_port = '0;
  logic [13:0]  cl_slice = '0;
  logic [2:0]   cl_profile = '0;
  logic         cl_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic [5:0]   out_bytes;
  logic         out_last;
  logic [2:0]   out_port;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [33:0]  scan_out;

  falcon_rpl dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_bytes    (in_bytes),
    .cl_valid    (cl_valid),
    .cl_ready    (cl_ready),
    .cl_port     (cl_port),
    .cl_slice    (cl_slice),
    .cl_profile  (cl_profile),
    .cl_last     (cl_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_bytes   (out_bytes),
    .out_last    (out_last),
    .out_port    (out_port),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (34'h0),
    .scan_out    (scan_out)
  );

  real core_period = 1.111;
  longint edge_count = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic stop(input string reason);
    $display("latency bench error: %s", reason);
    $finish;
  endtask

  task automatic wait_drive_point();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;

    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
      if (waits > 40) begin
        stop("APB access did not complete");
      end
    end while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr) begin
      stop($sformatf("APB access to %03x ended with an error", address));
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic configure(input int profile, input int offset, input int span);
    logic [31:0] status;

    apb_transfer(1'b1, 12'(4 * profile), 32'(offset | (span << 8)), status);
    do begin
      apb_transfer(1'b0, 12'h040, 32'h0, status);
    end while (status[1]);
  endtask

  // Send one packet with one copy, and time the copy's first request against its first beat
  task automatic measure(input string name, input int length, input int profile);
    longint request_edge;
    longint beat_edge;
    longint deadline;
    int beat;

    request_edge = -1;
    beat_edge = -1;

    // List entry first, so that the packet never waits for it
    wait_drive_point();
    cl_valid = 1'b1;
    cl_port = 3'd5;
    cl_slice = 14'd0;
    cl_profile = 3'(profile);
    cl_last = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!cl_ready);
    #(core_period / 4.0);
    cl_valid = 1'b0;

    // Packet, one beat per cycle
    beat = 0;
    in_valid = 1'b1;
    while (beat * 32 < length) begin
      for (int lane = 0; lane < 32; lane++) begin
        in_data[8*lane +: 8] = 8'(beat * 32 + lane + 1);
      end
      in_last = (beat + 1) * 32 >= length;
      in_bytes = in_last ? 6'(length - beat * 32) : 6'd32;
      @(posedge core_clk);
      if (in_ready) begin
        beat++;
      end
      #(core_period / 4.0);
    end
    in_valid = 1'b0;
    in_last = 1'b0;

    // Watch the scheduler's request register and the egress port after each edge
    deadline = edge_count + 400;
    while (beat_edge < 0 && edge_count < deadline) begin
      wait_drive_point();
      if (request_edge < 0 && dut.u_scheduler.rq_valid != 3'b000) begin
        request_edge = edge_count;
      end
      if (request_edge >= 0 && out_valid) begin
        beat_edge = edge_count;
      end
      if (request_edge < 0 && out_valid) begin
        stop($sformatf("case %s: out_valid rose before any read request", name));
      end
    end
    if (request_edge < 0) begin
      $display("case %s: latency probe never fired", name);
      $finish;
    end
    if (beat_edge < 0) begin
      $display("case %s: no egress beat after the read request", name);
      $finish;
    end
    $display("case %s: latency %0d cycles", name, beat_edge - request_edge);

    // Let the copy drain so that the next case has no contention
    repeat (200) @(posedge core_clk);
  endtask

  initial begin
    repeat (4) @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    wait_drive_point();
    core_rst_n = 1'b1;

    configure(1, 12, 4);
    configure(2, 1, 33);
    repeat (20) @(posedge core_clk);

    measure("no_strip", 256, 0);
    measure("strip_in_first_beat", 256, 1);
    measure("strip_across_three_beats", 256, 2);
    $display("latency cases done");
    $finish;
  end

  initial begin
    #100us;
    $display("latency bench error: time limit");
    $finish;
  end

endmodule
