// Falcon-RPL four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;

  // Ports, every input at a known value from time 0
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;
  logic [5:0]   in_bytes = 6'd32;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [33:0]  scan_in = '0;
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  localparam real CORE_HALF = 0.5555;
  localparam real APB_HALF = 5.0;

  // Clocks
  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(APB_HALF);
      apb_clk = ~apb_clk;
    end
  end

  // Control outputs under check
  localparam int CONTROLS = 9;
  string       control_name [CONTROLS] = '{"in_ready", "cl_ready", "out_valid", "out_last", "out_bytes",
                                           "out_port", "apb_pready", "apb_pslverr", "scan_out"};
  int          control_width [CONTROLS] = '{1, 1, 1, 1, 6, 3, 1, 1, 32};
  logic [31:0] control_value [CONTROLS];
  int          control_failures [CONTROLS];

  assign control_value[0] = 32'(in_ready);
  assign control_value[1] = 32'(cl_ready);
  assign control_value[2] = 32'(out_valid);
  assign control_value[3] = 32'(out_last);
  assign control_value[4] = 32'(out_bytes);
  assign control_value[5] = 32'(out_port);
  assign control_value[6] = 32'(apb_pready);
  assign control_value[7] = 32'(apb_pslverr);
  assign control_value[8] = scan_out;

  string  phase = "power-up";
  logic   checking = 1'b0;
  longint samples = 0;
  int     failures = 0;
  int     beats_out = 0;
  int     lasts_out = 0;
  real    out_data_known_ns = -1.0;
  real    prdata_known_ns = -1.0;

  // Print a value at its port width
  function automatic string bits(input logic [31:0] value, input int width);
    string text;

    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      case (value[bit_index])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  // Sample every control output at each falling edge of either clock
  task automatic sample(input string clock);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control_value[i])) begin
        failures++;
        control_failures[i]++;
        if (control_failures[i] <= 3) begin
          $display("X/Z: %s = %s at %0.3f ns (%s edge, phase %s)", control_name[i],
                   bits(control_value[i], control_width[i]), $realtime, clock, phase);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample("core_clk");
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample("apb_clk");
    end
  end

  // Note when the data buses first hold known values
  always @(negedge core_clk) begin
    if (out_data_known_ns < 0.0 && !$isunknown(out_data)) begin
      out_data_known_ns = $realtime;
    end
  end

  always @(negedge apb_clk) begin
    if (prdata_known_ns < 0.0 && !$isunknown(apb_prdata)) begin
      prdata_known_ns = $realtime;
    end
  end

  // Count egress beats
  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready) begin
      beats_out++;
      if (out_last === 1'b1) begin
        lasts_out++;
      end
    end
  end

  task automatic stop(input string reason);
    $display("four-state bench error: %s", reason);
    $display("FOUR STATE FAIL");
    $finish;
  endtask

  task automatic enter(input string name);
    phase = name;
    $display("phase %s at %0.3f ns", name, $realtime);
  endtask

  task automatic core_drive_point();
    @(posedge core_clk);
    #(CORE_HALF / 2.0);
  endtask

  // Wait until the core takes beats and list entries again
  task automatic wait_ready();
    int cycles;

    cycles = 0;
    while (in_ready !== 1'b1 || cl_ready !== 1'b1) begin
      core_drive_point();
      cycles++;
      if (cycles > 2000) begin
        stop($sformatf("in_ready and cl_ready still low %0d cycles into phase %s", cycles, phase));
      end
    end
  endtask

  // Start an APB access, finish it when pready rises
  task automatic apb_start(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
  endtask

  task automatic apb_finish(input int limit);
    int waits;

    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
      if (waits > limit) begin
        stop($sformatf("APB access to %03x did not complete in phase %s", apb_paddr, phase));
      end
    end while (apb_pready !== 1'b1);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_start(write, address, data);
    apb_finish(40);
  endtask

  // Send a list of copies, then the packet
  task automatic send_packet(input int length, input int copies);
    int beat;
    int entry;
    int cycles;

    entry = 0;
    cycles = 0;
    core_drive_point();
    while (entry < copies) begin
      cl_valid = 1'b1;
      cl_port = 3'(entry + 2);
      cl_profile = 3'(entry % 2);
      cl_last = entry == copies - 1;
      @(posedge core_clk);
      if (cl_ready === 1'b1) begin
        entry++;
      end
      cycles++;
      if (cycles > 200) begin
        stop("copy list not accepted");
      end
      #(CORE_HALF / 2.0);
    end
    cl_valid = 1'b0;
    cl_last = 1'b0;

    beat = 0;
    in_valid = 1'b1;
    while (beat * 32 < length) begin
      for (int lane = 0; lane < 32; lane++) begin
        in_data[8*lane +: 8] = 8'(beat * 32 + lane + 1);
      end
      in_last = (beat + 1) * 32 >= length;
      in_bytes = in_last ? 6'(length - beat * 32) : 6'd32;
      @(posedge core_clk);
      if (in_ready === 1'b1) begin
        beat++;
      end
      cycles++;
      if (cycles > 400) begin
        stop("packet not accepted");
      end
      #(CORE_HALF / 2.0);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    in_bytes = 6'd32;
  endtask

  // Reset both domains from power-up and bring the block up
  task automatic power_up();
    enter("power-up");
    repeat (2) @(posedge apb_clk);
    #1.0;
    checking = 1'b1;
    enter("both resets asserted");
    repeat (2) @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    core_drive_point();
    core_rst_n = 1'b1;
    enter("both resets released");
    wait_ready();
    apb_access(1'b1, 12'h004, 32'h0000_0804);
    send_packet(70, 2);
    repeat (60) @(posedge core_clk);
    apb_access(1'b0, 12'h100, 32'h0);
    enter("idle after power-up");
  endtask

  // Reset the core alone while a packet arrives
  task automatic core_alone();
    enter("core traffic before core reset");
    fork
      send_packet(200, 3);
      begin
        repeat (4) @(posedge core_clk);
        #(CORE_HALF / 2.0);
        core_rst_n = 1'b0;
      end
    join_any
    disable fork;
    in_valid = 1'b0;
    cl_valid = 1'b0;
    enter("core reset asserted");
    apb_start(1'b0, 12'h104, 32'h0);
    apb_finish(40);
    repeat (2) @(posedge apb_clk);
    core_drive_point();
    core_rst_n = 1'b1;
    enter("core reset released");
    wait_ready();
    send_packet(70, 2);
    repeat (60) @(posedge core_clk);
    enter("idle after core reset");
  endtask

  // Reset the APB side alone with copies queued and an access held
  task automatic apb_alone();
    enter("core traffic before APB reset");
    send_packet(300, 4);
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b0;
    enter("APB reset asserted");
    apb_start(1'b0, 12'h040, 32'h0);
    repeat (3) @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    enter("APB reset released");
    apb_finish(40);
    wait_ready();
    send_packet(70, 2);
    repeat (60) @(posedge core_clk);
    enter("idle after APB reset");
  endtask

  initial begin
    string scenario;

    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "both";
    end
    $display("scenario %s", scenario);

    power_up();
    if (scenario == "core") begin
      core_alone();
    end else if (scenario == "apb") begin
      apb_alone();
    end else if (scenario != "both") begin
      stop($sformatf("unknown scenario %s", scenario));
    end
    checking = 1'b0;

    // Report the data buses, which may stay X until written
    if (out_data_known_ns < 0.0) begin
      $display("data out_data: X or Z throughout (data, not checked)");
    end else begin
      $display("data out_data: known from %0.3f ns (data, not checked)", out_data_known_ns);
    end
    if (prdata_known_ns < 0.0) begin
      $display("data apb_prdata: X or Z throughout (data, not checked)");
    end else begin
      $display("data apb_prdata: known from %0.3f ns (data, not checked)", prdata_known_ns);
    end
    $display("egress: %0d beats, %0d with out_last", beats_out, lasts_out);

    for (int i = 0; i < CONTROLS; i++) begin
      if (control_failures[i] > 0) begin
        $display("control %s: X/Z in %0d samples", control_name[i], control_failures[i]);
      end
    end
    $display("scenario %s: %0d control outputs, %0d samples, %0d X/Z", scenario, CONTROLS, samples, failures);
    if (failures > 0) begin
      $display("FOUR STATE FAIL");
    end else if (lasts_out == 0) begin
      $display("four-state bench error: no copy left the block");
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50us;
    stop("time limit");
  end

endmodule
