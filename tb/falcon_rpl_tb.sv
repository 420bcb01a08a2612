// Falcon-RPL testbench

`timescale 1ns / 1ps

module falcon_rpl_tb;

  // Vector file layout
  localparam int MAX_WORDS = 65536;
  localparam int MAX_SEGMENTS = 128;
  localparam logic [31:0] MAGIC = 32'hFA1C0001;

  localparam int PREFIX_ONLY = 1;
  localparam int WRITE_CONFIG = 2;
  localparam int FILL = 4;
  localparam int APB_RESET = 8;
  localparam int HOLD_OUTPUT = 16;
  localparam int CONFIG_IN_RESET = 32;
  localparam int IDLE_RESET = 64;
  localparam int LATE_LISTS = 128;

  // More segment flags
  localparam int SHORT_RESET = 1;
  localparam int CUT_INGRESS = 2;
  localparam int CUT_EGRESS = 4;
  localparam int CHECK_IDLE = 8;
  localparam int WINDOW_GOAL = 16;
  localparam int NO_READ = 255;

  // Check flags and their bound, in the upper halves of the first two configuration words
  localparam int LIST_HOLD = 1;
  localparam int LIST_ALIGNED = 2;
  localparam int LIST_AFTER_NEXT = 4;
  localparam int LISTS_FIRST = 8;
  localparam int COUNT_EXACT = 16;
  localparam int NO_REFUSED = 32;
  localparam int EGRESS_GAPLESS = 64;
  localparam int SPAN_BOUND = 128;
  localparam int STALL_AT_LAST = 256;
  localparam int ALTERNATE = 512;
  localparam int RELEASE_BURST = 1024;
  localparam int QUEUED_GAPLESS = 2048;
  localparam int RESET_VALUES = 4096;
  localparam int HELD_APB_RESET = 8192;
  localparam int BLOCKED_WRITE = 16384;
  localparam int MEASURED = NO_REFUSED | EGRESS_GAPLESS | SPAN_BOUND | RELEASE_BURST | QUEUED_GAPLESS;

  // Register map
  localparam logic [11:0] PROFILE_BASE = 12'h000;
  localparam logic [11:0] SLICE_BASE = 12'h020;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] PACKETS = 12'h100;
  localparam logic [11:0] COPIES = 12'h104;
  localparam logic [11:0] BEATS = 12'h108;
  localparam logic [11:0] EMPTY = 12'h10C;
  localparam logic [11:0] FREE_CELLS = 12'h110;
  localparam logic [11:0] PORT_COPIES_BASE = 12'h120;

  localparam int STALL_LIMIT = 40000;
  localparam int APB_WAIT_LIMIT = 40;

  // A copy counts as queued once the latency after its packet's last beat and list
  // has passed. The interface gives 17 cycles to the port, and the beat is taken at
  // the edge after that.
  localparam int COPY_LATENCY = 18;

  // Wait states allowed to a PROFILE or SLICE write
  localparam int CONFIG_WRITE_BOUND = 0;

  // Egress stays held this many apb_clk cycles while a configuration write waits
  localparam int WRITE_HOLD_CYCLES = 30;

  // Bound for the return after a short core reset, in apb_clk cycles from its end.
  // Up to three edges for each crossing of a level, two round trips of the
  // configuration handshake, and the register stages give about nine cycles.
  localparam int SHORT_RESET_PULSE_NS = 3;
  localparam int SHORT_RESET_BOUND = 16;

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
  logic         out_ready = 1'b0;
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

  // Run settings
  string test_name = "workload";
  string case_name = "workload";
  // Sign-off reads FIGURE lines, so only the first vector file of a run prints them
  string figure_prefix = "FIGURE ";
  real core_period = 1.111;
  real core_drive = 0.25;
  int in_gap_percent = 0;
  int cl_gap_percent = 0;
  int out_random = 0;
  int late_lists = 0;
  int snapshot_checks = 0;

  // Vectors
  logic [63:0] vectors [MAX_WORDS];
  logic [31:0] run_seed = '0;
  int segment_count = 0;
  int seg_packets [MAX_SEGMENTS];
  int seg_entries [MAX_SEGMENTS];
  int seg_beats [MAX_SEGMENTS];
  int seg_flags [MAX_SEGMENTS];
  int seg_window_packet [MAX_SEGMENTS];
  int seg_window_cycles [MAX_SEGMENTS];
  int seg_trigger [MAX_SEGMENTS];
  int seg_more_flags [MAX_SEGMENTS];
  int seg_detail [MAX_SEGMENTS];
  int seg_packet_base [MAX_SEGMENTS];
  int seg_entry_base [MAX_SEGMENTS];
  int seg_beat_base [MAX_SEGMENTS];
  int seg_alternate_base [MAX_SEGMENTS];
  logic [31:0] seg_config [MAX_SEGMENTS][16];
  int seg_checks [MAX_SEGMENTS];
  int seg_bound [MAX_SEGMENTS];
  logic [31:0] expected_counters [12];
  logic [31:0] register_shadow [16];

  // Bench view of the counters, cleared with the core
  longint core_cycle = 0;
  longint last_progress = 0;
  int count_packets = 0;
  int count_beats = 0;
  int count_copies = 0;
  int count_port [8];

  // Ingress driver state
  logic in_run = 1'b0;
  int in_segment = 0;
  int in_packet = 0;
  int in_beat = 0;
  int in_segment_beats = 0;
  int in_segment_cells = 0;
  int in_segment_copies = 0;
  int in_pid = 0;
  int in_length = 0;
  logic in_window_first = 1'b0;
  logic [31:0] in_rng = 32'h1234_5678;
  int in_gap_packet = -1;
  int in_gap_left = 0;
  int in_stop_packet = -1;
  int in_stop_beat = 0;

  // Copy-list driver state
  logic cl_run = 1'b0;
  int cl_segment = 0;
  int cl_entry = 0;
  int cl_list = 0;
  int cl_policy = 0;
  longint cl_release = 0;
  logic cl_list_open = 1'b0;
  logic [31:0] cl_rng = 32'h0BAD_F00D;
  int cl_stop_entry = -1;
  int cl_list_first = 0;
  int cl_list_size = 1;

  // Egress state
  logic out_hold = 1'b0;
  int out_low_left = 0;
  logic [31:0] out_rng = 32'h2468_ACE1;
  int exp_segment = 0;
  int exp_index = 0;
  logic pending_valid = 1'b0;
  logic [255:0] pending_data = '0;
  logic [5:0] pending_bytes = '0;
  logic pending_last = 1'b0;
  logic [2:0] pending_port = '0;
  int out_copy_beats = 0;
  logic out_ready_before = 1'b0;

  // Window measurement
  int window_pid = 0;
  int window_cycles = 0;
  int window_left = 0;
  logic window_started = 1'b0;
  logic window_done = 1'b0;
  int window_ingress = 0;
  int window_egress = 0;
  logic window_goal = 1'b0;

  // Reset tracking
  int core_edges = 0;
  int apb_edges = 0;
  int core_reset_edges = 0;
  int apb_reset_core_edges = 0;
  int apb_reset_apb_edges = 0;

  // Segment meters, for the checks of throughput and refused beats
  longint meter_in_first [MAX_SEGMENTS];
  longint meter_in_last [MAX_SEGMENTS];
  int meter_in_beats [MAX_SEGMENTS];
  int meter_refused [MAX_SEGMENTS];
  longint meter_out_first [MAX_SEGMENTS];
  longint meter_out_last [MAX_SEGMENTS];
  int meter_out_beats [MAX_SEGMENTS];
  int meter_out_idle [MAX_SEGMENTS];
  int meter_queued_idle [MAX_SEGMENTS];
  int meter_queued_cycles [MAX_SEGMENTS];
  longint burst_first [MAX_SEGMENTS];
  int burst_beats [MAX_SEGMENTS];
  logic judged [MAX_SEGMENTS];

  // Cycles at which each packet's last beat and last list entry were taken
  longint packet_end [int];
  longint list_end [int];

  // APB results
  logic [31:0] apb_data = '0;
  logic apb_error = 1'b0;
  int apb_waits = 0;
  logic [31:0] main_rng = 32'h1357_9BDF;

  // Common helpers

  // Report the first failure only, since the time step runs on after $finish
  logic failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (time %0t ps, core cycle %0d)", reason, $time, core_cycle);
      $finish;
    end
  endtask

  // Report a missed rule and go on, so that one run shows every miss
  int misses = 0;

  task automatic miss(input string reason);
    misses++;
    $display("BENCH FAIL %s (time %0t ps, core cycle %0d)", reason, $time, core_cycle);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [7:0] pattern_byte(input logic [31:0] pid, input logic [31:0] index);
    logic [31:0] x;
    x = (run_seed * 32'h9E3779B1) ^ (pid * 32'h85EBCA77) ^ (index * 32'hC2B2AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  function automatic logic [255:0] ingress_beat(input int pid, input int beat);
    logic [255:0] data;
    for (int lane = 0; lane < 32; lane++) begin
      data[8*lane +: 8] = pattern_byte(pid, 32 * beat + lane);
    end
    return data;
  endfunction

  function automatic logic [11:0] config_address(input int index);
    return index < 8 ? PROFILE_BASE + 12'(4 * index) : SLICE_BASE + 12'(4 * (index - 8));
  endfunction

  function automatic logic ingress_finished();
    return in_packet >= seg_packets[in_segment];
  endfunction

  function automatic logic lists_finished();
    return cl_entry >= seg_entries[cl_segment];
  endfunction

  function automatic int packet_beats(input int s, input int packet);
    return (int'(vectors[seg_packet_base[s] + packet][29:16]) + 31) / 32;
  endfunction

  // Load the vector file
  task automatic load_vectors(input string name);
    string path;
    int word;

    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < MAX_WORDS; index++) begin
      vectors[index] = '0;
    end
    $readmemh(path, vectors);
    if (vectors[0][63:32] != MAGIC) begin
      fail($sformatf("%s is missing or has no vector header", path));
    end
    run_seed = vectors[0][31:0];
    segment_count = int'(vectors[1]);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) begin
      fail($sformatf("%s: bad segment count %0d", path, segment_count));
    end

    word = 2;
    for (int s = 0; s < segment_count; s++) begin
      seg_packets[s] = int'(vectors[word][15:0]);
      seg_entries[s] = int'(vectors[word][31:16]);
      seg_beats[s] = int'(vectors[word][55:32]);
      seg_flags[s] = int'(vectors[word][63:56]);
      seg_window_packet[s] = int'(vectors[word + 1][15:0]);
      seg_window_cycles[s] = int'(vectors[word + 1][31:16]);
      seg_trigger[s] = int'(vectors[word + 1][47:32]);
      seg_more_flags[s] = int'(vectors[word + 1][55:48]);
      seg_detail[s] = int'(vectors[word + 1][63:56]);
      word += 2;
      for (int index = 0; index < 16; index++) begin
        seg_config[s][index] = vectors[word + index][31:0];
      end
      seg_checks[s] = int'(vectors[word][63:32]);
      seg_bound[s] = int'(vectors[word + 1][63:32]);
      meter_in_first[s] = -1;
      meter_in_last[s] = -1;
      meter_in_beats[s] = 0;
      meter_refused[s] = 0;
      meter_out_first[s] = -1;
      meter_out_last[s] = -1;
      meter_out_beats[s] = 0;
      meter_out_idle[s] = 0;
      meter_queued_idle[s] = 0;
      meter_queued_cycles[s] = 0;
      burst_first[s] = -1;
      burst_beats[s] = 0;
      judged[s] = 1'b0;
      word += 16;
      seg_packet_base[s] = word;
      word += seg_packets[s];
      seg_entry_base[s] = word;
      word += seg_entries[s];
      seg_beat_base[s] = word;
      word += seg_beats[s];
      seg_alternate_base[s] = word;
      if ((seg_checks[s] & ALTERNATE) != 0) begin
        word += seg_beats[s];
      end
      $display("segment %0d: %0d packets, %0d list entries, %0d egress beats, flags %02x %02x, checks %03x",
               s, seg_packets[s], seg_entries[s], seg_beats[s], seg_flags[s], seg_more_flags[s], seg_checks[s]);
    end
    for (int index = 0; index < 12; index++) begin
      expected_counters[index] = vectors[word + index][31:0];
    end
    if (word + 12 > MAX_WORDS) begin
      fail($sformatf("%s: longer than the vector memory", path));
    end
  endtask

  // Core clock, period from +period_ns
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    core_drive = core_period / 4.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // APB clock, 100 MHz, unrelated phase
  initial begin
    #3.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  // Count core cycles
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Ingress driver
  initial begin
    for (int port = 0; port < 8; port++) begin
      count_port[port] = 0;
    end
    forever begin
      @(posedge core_clk);

      // Account for the beat taken at this edge
      if (in_valid && in_ready) begin
        last_progress = core_cycle;
        in_segment_beats++;
        if (in_beat % 4 == 0) begin
          in_segment_cells++;
        end
        if (in_last) begin
          packet_end[in_pid] = core_cycle;
          count_packets++;
          in_packet++;
          in_beat = 0;
        end else begin
          in_beat++;
        end
      end

      #(core_drive);

      // Keep the idle cycles that the vectors give before a packet
      if (in_run && !ingress_finished() && in_beat == 0 && in_gap_packet != in_packet) begin
        in_gap_packet = in_packet;
        in_gap_left = int'(vectors[seg_packet_base[in_segment] + in_packet][45:32]);
      end

      // Offer the next beat
      in_rng = xorshift(in_rng);
      if (in_run && in_gap_left > 0) begin
        in_gap_left--;
        in_window_first = 1'b0;
        in_valid = 1'b0;
        in_data = '0;
        in_last = 1'b0;
        in_bytes = '0;
      end else if (in_run && !ingress_finished() && !(in_packet == in_stop_packet && in_beat == in_stop_beat)
                   && (in_rng % 100 >= in_gap_percent)) begin
        in_pid = int'(vectors[seg_packet_base[in_segment] + in_packet][15:0]);
        in_length = int'(vectors[seg_packet_base[in_segment] + in_packet][29:16]);
        in_valid = 1'b1;
        in_data = ingress_beat(in_pid, in_beat);
        in_last = (32 * (in_beat + 1) >= in_length);
        in_bytes = in_last ? 6'(in_length - 32 * in_beat) : 6'd32;
        in_window_first = (in_pid == window_pid && in_beat == 0);
      end else begin
        in_window_first = 1'b0;
        in_valid = 1'b0;
        in_data = '0;
        in_last = 1'b0;
        in_bytes = '0;
      end
    end
  end

  // Copy-list driver
  initial begin
    forever begin
      @(posedge core_clk);

      // Account for the entry taken at this edge
      if (cl_valid && cl_ready) begin
        last_progress = core_cycle;
        in_segment_copies++;
        cl_entry++;
        if (cl_last) begin
          list_end[int'(vectors[seg_packet_base[cl_segment] + cl_list][15:0])] = core_cycle;
          cl_list++;
          cl_list_open = 1'b0;
        end
      end

      // Follow ingress into its next segment once this one's lists are in
      if (cl_segment < in_segment && lists_finished()) begin
        cl_segment++;
        cl_entry = 0;
        cl_list = 0;
        cl_list_open = 1'b0;
      end

      #(core_drive);

      // Choose when the next list may start: before, during or after its packet
      if (cl_run && !lists_finished() && !cl_list_open) begin
        cl_rng = xorshift(cl_rng);
        cl_list_first = cl_entry;
        cl_list_size = 1;
        while (!vectors[seg_entry_base[cl_segment] + cl_entry + cl_list_size - 1][20]) begin
          cl_list_size++;
        end
        if ((seg_checks[cl_segment] & LIST_ALIGNED) != 0) begin
          cl_policy = 3;
        end else if ((seg_checks[cl_segment] & LIST_AFTER_NEXT) != 0) begin
          cl_policy = 4;
        end else if ((seg_flags[cl_segment] & LATE_LISTS) != 0) begin
          cl_policy = 2;
        end else begin
          cl_policy = late_lists != 0 ? int'(cl_rng % 3) : 0;
        end
        cl_release = core_cycle + longint'(cl_rng[12:8]);
        cl_list_open = 1'b1;
      end

      cl_rng = xorshift(cl_rng);
      if (cl_run && !lists_finished() && list_may_start() && cl_entry != cl_stop_entry
          && (cl_rng % 100 >= cl_gap_percent)) begin
        cl_valid = 1'b1;
        cl_port = vectors[seg_entry_base[cl_segment] + cl_entry][2:0];
        cl_slice = vectors[seg_entry_base[cl_segment] + cl_entry][16:3];
        cl_profile = vectors[seg_entry_base[cl_segment] + cl_entry][19:17];
        cl_last = vectors[seg_entry_base[cl_segment] + cl_entry][20];
      end else begin
        cl_valid = 1'b0;
        cl_port = '0;
        cl_slice = '0;
        cl_profile = '0;
        cl_last = 1'b0;
      end
    end
  end

  function automatic logic list_may_start();
    if (cl_policy == 0) begin
      return 1'b1;
    end
    if (in_segment != cl_segment) begin
      return 1'b0;
    end
    if (cl_policy == 1) begin
      return in_packet > cl_list || (in_packet == cl_list && in_beat > 0);
    end

    // Send entry j of a k-entry list with beat B - k + j of its B-beat packet
    if (cl_policy == 3) begin
      return in_packet > cl_list || (in_packet == cl_list
             && in_beat >= packet_beats(in_segment, cl_list) - cl_list_size + cl_entry - cl_list_first);
    end

    // Send the list of packet k once packet k + 1 is two beats in
    if (cl_policy == 4) begin
      return ingress_finished() || in_packet > cl_list + 1 || (in_packet == cl_list + 1 && in_beat >= 2);
    end
    return in_packet > cl_list && core_cycle >= cl_release;
  endfunction

  // Egress ready
  initial begin
    forever begin
      @(posedge core_clk);
      #(core_drive);
      out_rng = xorshift(out_rng);
      if (out_hold) begin
        out_ready = 1'b0;
      end else if (out_random == 0) begin
        out_ready = 1'b1;
      end else if (out_low_left > 0) begin
        out_low_left--;
        out_ready = 1'b0;
      end else if (out_rng % 400 == 0) begin
        out_low_left = 30 + int'((out_rng >> 9) % 300);
        out_ready = 1'b0;
      end else begin
        out_ready = ((out_rng >> 12) % 100) < 70;
      end
    end
  end

  // Egress monitor and scoreboard
  task automatic skip_empty_segments();
    while (exp_segment < segment_count && exp_index >= seg_beats[exp_segment]) begin
      exp_segment++;
      exp_index = 0;
    end
  endtask

  // Rule that a segment's copies stand for, added to a mismatch
  function automatic string rule_note(input int s);
    if ((seg_checks[s] & RESET_VALUES) != 0) begin
      return "; a packet whose last beat is accepted after an APB reset uses the reset values and waits for them to land (interface, Reset of one domain alone)";
    end
    if ((seg_checks[s] & ALTERNATE) != 0) begin
      return "; a packet that ended before a value landed keeps the old value, or takes the reset values after an APB reset (interface, Requests that meet)";
    end
    return "";
  endfunction

  function automatic logic beat_matches(input logic [63:0] word);
    int nbytes;
    int length1;
    logic [7:0] expected;

    nbytes = int'(word[24:19]) == 0 ? 32 : int'(word[24:19]);
    length1 = int'(word[45:40]);
    if (out_port != word[18:16] || out_bytes != 6'(nbytes) || out_last != word[25]) begin
      return 1'b0;
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (lane >= nbytes) begin
        expected = 8'h00;
      end else if (lane < length1) begin
        expected = pattern_byte(word[15:0], int'(word[39:26]) + lane);
      end else begin
        expected = pattern_byte(word[15:0], int'(word[59:46]) + lane - length1);
      end
      if (out_data[8*lane +: 8] != expected) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Name the run of source bytes that a wrong beat holds, when it holds one
  function automatic string held_source(input int pid);
    int count;
    logic same;

    count = out_bytes == 0 ? 32 : int'(out_bytes);
    for (int first = 0; first + count <= 16383; first++) begin
      same = 1'b1;
      for (int lane = 0; lane < count && same; lane++) begin
        same = out_data[8*lane +: 8] == pattern_byte(pid, first + lane);
      end
      if (same) begin
        return $sformatf(" (the beat holds source bytes %0d to %0d)", first, first + count - 1);
      end
    end
    return "";
  endfunction

  task automatic check_beat();
    logic [63:0] word;
    int pid;
    int nbytes;
    int source1;
    int length1;
    int source2;
    logic [2:0] port;
    logic last;
    logic [7:0] expected;

    skip_empty_segments();
    if (exp_segment >= segment_count) begin
      fail($sformatf("egress beat with none expected: port %0d, %0d bytes, last %0d",
                     out_port, out_bytes, out_last));
    end
    word = vectors[seg_beat_base[exp_segment] + exp_index];

    // Take the other set's beat where the outcome is free
    if ((seg_checks[exp_segment] & ALTERNATE) != 0 && !beat_matches(word)
        && beat_matches(vectors[seg_alternate_base[exp_segment] + exp_index])) begin
      word = vectors[seg_alternate_base[exp_segment] + exp_index];
    end
    pid = int'(word[15:0]);
    port = word[18:16];
    nbytes = int'(word[24:19]) == 0 ? 32 : int'(word[24:19]);
    last = word[25];
    source1 = int'(word[39:26]);
    length1 = int'(word[45:40]);
    source2 = int'(word[59:46]);

    if (out_port != port || out_bytes != 6'(nbytes) || out_last != last) begin
      fail($sformatf("segment %0d beat %0d (packet %0d): port %0d bytes %0d last %0d, expected port %0d bytes %0d last %0d%s",
                     exp_segment, exp_index, pid, out_port, out_bytes, out_last, port, nbytes, last,
                     rule_note(exp_segment)));
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (lane >= nbytes) begin
        expected = 8'h00;
      end else if (lane < length1) begin
        expected = pattern_byte(pid, source1 + lane);
      end else begin
        expected = pattern_byte(pid, source2 + lane - length1);
      end
      if (out_data[8*lane +: 8] != expected) begin
        fail($sformatf("segment %0d beat %0d (packet %0d, port %0d): byte %0d is %02x, expected %02x%s%s",
                       exp_segment, exp_index, pid, port, lane, out_data[8*lane +: 8], expected,
                       held_source(pid), rule_note(exp_segment)));
      end
    end
    exp_index++;
    skip_empty_segments();
  endtask

  initial begin
    int beat_segment;

    forever begin
      @(posedge core_clk);

      // A beat on offer must stay unchanged until it is taken
      if (pending_valid && core_rst_n && core_reset_edges == 0) begin
        if (!out_valid || out_data != pending_data || out_bytes != pending_bytes
            || out_last != pending_last || out_port != pending_port) begin
          fail("egress beat changed or was withdrawn before it was taken");
        end
      end
      pending_valid = out_valid && !out_ready && core_rst_n;
      pending_data = out_data;
      pending_bytes = out_bytes;
      pending_last = out_last;
      pending_port = out_port;

      measure_egress();
      out_ready_before = out_ready;
      if (out_valid && out_ready && core_edges >= 3) begin
        last_progress = core_cycle;
        skip_empty_segments();
        beat_segment = exp_segment;
        if (beat_segment < segment_count) begin
          if (meter_out_first[beat_segment] < 0) begin
            meter_out_first[beat_segment] = core_cycle;
          end
          meter_out_last[beat_segment] = core_cycle;
          meter_out_beats[beat_segment]++;
        end
        check_beat();
        count_beats++;
        out_copy_beats++;
        if (out_last) begin
          count_copies++;
          count_port[out_port]++;
          out_copy_beats = 0;
        end
        if (beat_segment < segment_count && exp_segment != beat_segment) begin
          judge_segment(beat_segment);
        end
      end else if (out_ready && core_rst_n && exp_segment < segment_count && meter_out_first[exp_segment] >= 0) begin
        meter_out_idle[exp_segment]++;
      end
    end
  end

  // A copy is queued when the latency has passed since its packet and its list were in
  function automatic logic copy_queued(input int pid);
    longint ready;

    if (!packet_end.exists(pid) || !list_end.exists(pid)) begin
      return 1'b0;
    end
    ready = packet_end[pid] > list_end[pid] ? packet_end[pid] : list_end[pid];
    return core_cycle - ready >= longint'(COPY_LATENCY);
  endfunction

  // Egress cycles lost while a copy is queued, and beats sent after a hold
  task automatic measure_egress();
    int s;
    int index;
    int pid;

    s = exp_segment;
    index = exp_index;
    while (s < segment_count && index >= seg_beats[s]) begin
      s++;
      index = 0;
    end
    if (s >= segment_count || !out_ready || !core_rst_n) begin
      return;
    end
    // Leave out the copies of the first round, whose latency can include bank contention
    if ((seg_checks[s] & QUEUED_GAPLESS) != 0) begin
      pid = int'(vectors[seg_beat_base[s] + index][15:0]);
      if (pid >= int'(vectors[seg_packet_base[s] + seg_bound[s]][15:0]) && copy_queued(pid)) begin
        meter_queued_cycles[s]++;
        if (!out_valid) begin
          meter_queued_idle[s]++;
        end
      end
    end
    if ((seg_checks[s] & RELEASE_BURST) != 0) begin
      if (burst_first[s] < 0 && !out_ready_before && meter_in_beats[s] > 0) begin
        burst_first[s] = core_cycle;
      end
      if (core_cycle - burst_first[s] < longint'(seg_beats[s]) && out_valid) begin
        burst_beats[s]++;
      end
    end
  endtask

  // Ingress meter
  always @(posedge core_clk) begin
    if (in_run && in_valid && core_rst_n) begin
      if (in_ready) begin
        if (meter_in_first[in_segment] < 0) begin
          meter_in_first[in_segment] = core_cycle;
        end
        meter_in_last[in_segment] = core_cycle;
        meter_in_beats[in_segment]++;
      end else begin
        meter_refused[in_segment]++;
      end
    end
  end

  // Judge a measured segment once its last egress beat is taken
  task automatic judge_segment(input int s);
    longint ingress_cycles;
    longint egress_cycles;
    longint cycles;

    if ((seg_checks[s] & MEASURED) == 0) begin
      return;
    end
    judged[s] = 1'b1;
    ingress_cycles = meter_in_last[s] - meter_in_first[s] + 1;
    egress_cycles = meter_out_last[s] - meter_out_first[s] + 1;
    cycles = meter_out_last[s] - meter_in_first[s] + 1;
    $display("%ssegment_%0d_ingress_beats %0d", figure_prefix, s, meter_in_beats[s]);
    $display("%ssegment_%0d_ingress_cycles %0d", figure_prefix, s, ingress_cycles);
    $display("%ssegment_%0d_refused_beats %0d", figure_prefix, s, meter_refused[s]);
    $display("%ssegment_%0d_egress_beats %0d", figure_prefix, s, meter_out_beats[s]);
    $display("%ssegment_%0d_egress_cycles %0d", figure_prefix, s, egress_cycles);
    $display("%ssegment_%0d_egress_idle_cycles %0d", figure_prefix, s, meter_out_idle[s]);
    $display("%ssegment_%0d_cycles %0d", figure_prefix, s, cycles);
    if ((seg_checks[s] & QUEUED_GAPLESS) != 0) begin
      $display("%ssegment_%0d_queued_cycles %0d", figure_prefix, s, meter_queued_cycles[s]);
      $display("%ssegment_%0d_queued_idle_cycles %0d", figure_prefix, s, meter_queued_idle[s]);
    end
    if ((seg_checks[s] & RELEASE_BURST) != 0) begin
      $display("%ssegment_%0d_release_beats %0d", figure_prefix, s, burst_beats[s]);
    end

    if ((seg_checks[s] & NO_REFUSED) != 0 && meter_refused[s] != 0) begin
      miss($sformatf("segment %0d: %0d ingress beats refused while %0d were taken, none allowed under the throughput conditions (interface, Throughput)",
                     s, meter_refused[s], meter_in_beats[s]));
    end
    if ((seg_checks[s] & EGRESS_GAPLESS) != 0 && meter_out_idle[s] != 0) begin
      miss($sformatf("segment %0d: egress idle on %0d of %0d cycles with out_ready high and copies queued, one beat per cycle required",
                     s, meter_out_idle[s], egress_cycles));
    end
    if ((seg_checks[s] & SPAN_BOUND) != 0 && cycles > longint'(meter_in_beats[s] + seg_bound[s])) begin
      miss($sformatf("segment %0d: %0d beats in and out took %0d cycles from the first ingress beat, bound %0d",
                     s, meter_in_beats[s], cycles, meter_in_beats[s] + seg_bound[s]));
    end

    // A measurement that saw nothing fails
    if ((seg_checks[s] & QUEUED_GAPLESS) != 0) begin
      if (meter_queued_cycles[s] == 0) begin
        miss($sformatf("segment %0d: out_ready was never high with a copy queued, nothing measured", s));
      end else if (meter_queued_idle[s] != 0) begin
        miss($sformatf("segment %0d: out_valid low in %0d of %0d cycles with out_ready high and a copy queued (%0d or more cycles after its packet and list, after the first %0d packets), one beat per cycle required (interface, Throughput)",
                       s, meter_queued_idle[s], meter_queued_cycles[s], COPY_LATENCY, seg_bound[s]));
      end
    end
    if ((seg_checks[s] & RELEASE_BURST) != 0) begin
      if (burst_first[s] < 0) begin
        miss($sformatf("segment %0d: out_ready never rose with the stored copies, nothing measured", s));
      end else if (burst_beats[s] != seg_beats[s]) begin
        miss($sformatf("segment %0d: %0d egress beats in the first %0d cycles after out_ready rose with %0d one-beat copies stored, one beat per cycle required (interface, Egress and Throughput)",
                       s, burst_beats[s], seg_beats[s], seg_beats[s]));
      end
    end
  endtask

  // Throughput window
  always @(posedge core_clk) begin
    if (!window_started && window_pid != 0 && in_valid && in_ready && in_window_first) begin
      window_started = 1'b1;
      window_left = window_cycles;
      $display("window starts at core cycle %0d", core_cycle);
    end
    if (window_started && window_left > 0) begin
      window_left--;
      window_ingress += int'(in_valid && in_ready);
      window_egress += int'(out_valid && out_ready);
      if (window_left == 0) begin
        window_done = 1'b1;
        $display("%ssustained_cycles %0d", figure_prefix, window_cycles);
        $display("%segress_beats %0d", figure_prefix, window_egress);
        $display("%singress_beats %0d", figure_prefix, window_ingress);
        if (window_goal && (window_egress < window_cycles || window_ingress < window_cycles)) begin
          fail($sformatf("throughput window: %0d egress and %0d ingress beats in %0d cycles, one beat per cycle required",
                         window_egress, window_ingress, window_cycles));
        end
      end
    end
  end

  // Reset checks, core domain
  always @(posedge core_clk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    apb_reset_core_edges <= apb_rst_n || apb_reset_apb_edges == 0 ? 0 : apb_reset_core_edges + 1;
  end

  // The APB side takes its reset at an apb_clk edge before the core can see it
  always @(posedge apb_clk) begin
    apb_reset_apb_edges <= apb_rst_n ? 0 : apb_reset_apb_edges + 1;
  end

  // Count edges, since outputs are judged only once the reset has acted at an edge
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge apb_clk) begin
    apb_edges <= apb_edges + 1;
  end

  always @(core_clk) begin
    if (core_edges >= 3) begin
      if (!core_rst_n && (in_ready || cl_ready)) begin
        fail("in_ready or cl_ready high while core_rst_n is low");
      end
      if (!core_rst_n && core_reset_edges > 0 && !core_clk && out_valid) begin
        fail("out_valid high after the first core_clk edge of the core reset");
      end
      if (apb_reset_core_edges > 4 && (in_ready || cl_ready)) begin
        fail("in_ready or cl_ready high while the APB side is in reset");
      end
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (in_ready || cl_ready) begin
      fail("in_ready or cl_ready high right after core_rst_n fell");
    end
  end

  // Reset checks, APB domain
  always @(apb_clk) begin
    if (apb_edges >= 3 && !apb_rst_n && apb_pready) begin
      fail("apb_pready high while apb_rst_n is low");
    end
  end

  always @(negedge apb_rst_n) begin
    #0.001;
    if (apb_pready) begin
      fail("apb_pready high right after apb_rst_n fell");
    end
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge core_clk);
      if (core_cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("no transfer for %0d core cycles: segment %0d, packet %0d of %0d, list entry %0d of %0d, egress beat %0d of segment %0d",
                       STALL_LIMIT, in_segment, in_packet, seg_packets[in_segment], cl_entry,
                       seg_entries[cl_segment], exp_index, exp_segment));
      end
    end
  end

  // Limit the simulated time of each vector file
  localparam real CASE_LIMIT_NS = 2.0e6;
  realtime case_start = 0.0;

  initial begin
    forever begin
      @(posedge core_clk);
      if ($realtime - case_start > CASE_LIMIT_NS) begin
        fail($sformatf("simulation time limit of case %s", case_name));
      end
    end
  end

  // APB master

  function automatic string access_kind(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Starts the setup phase at once when aligned is set, otherwise after the next apb_clk edge.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic aligned = 1'b0, input int wait_limit = APB_WAIT_LIMIT);
    if (!aligned) begin
      @(posedge apb_clk);
      #1.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;

    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;

    apb_waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) begin
        break;
      end
      apb_waits++;
      if (apb_waits > wait_limit) begin
        fail($sformatf("APB %s of %03x did not complete within %0d wait cycles", access_kind(write),
                       address, wait_limit));
      end
    end
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    last_progress = core_cycle;

    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, input logic aligned = 1'b0);
    apb_transfer(1'b0, address, 32'h0, aligned);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic aligned = 1'b0);
    apb_transfer(1'b1, address, data, aligned);
  endtask

  // Read a register without wait states and compare it
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic error = 1'b0);
    apb_read(address);
    if (apb_error != error || apb_data != expected || apb_waits != 0) begin
      fail($sformatf("read of %03x: data %08x error %0d waits %0d, expected data %08x error %0d waits 0",
                     address, apb_data, apb_error, apb_waits, expected, error));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic error);
    apb_write(address, data);
    if (apb_error != error) begin
      fail($sformatf("write of %08x to %03x: error %0d, expected %0d", data, address, apb_error, error));
    end
  endtask

  task automatic expect_counter(input logic [11:0] address, input logic [31:0] expected);
    apb_read(address);
    if (apb_error || apb_data != expected) begin
      fail($sformatf("counter %03x reads %08x (error %0d), expected %08x", address, apb_data, apb_error, expected));
    end
  endtask

  function automatic int bench_count(input logic [11:0] address);
    if (address == PACKETS) return count_packets;
    if (address == COPIES) return count_copies;
    if (address == BEATS) return count_beats;
    return count_port[(address - PORT_COPIES_BASE) / 4];
  endfunction

  // Read a counter in traffic; the snapshot lies between the counts at the start and the end
  // PACKETS counts when the writer takes a last beat, and up to two beats can wait in
  // the port and holding registers, so its lower bound is two packets lower.
  task automatic check_snapshot(input logic [11:0] address);
    int low;
    int high;

    @(posedge apb_clk);
    #1.0;
    low = bench_count(address) - (address == PACKETS ? 2 : 0);
    apb_read(address, 1'b1);
    high = bench_count(address);
    if (apb_error || int'(apb_data) < low || int'(apb_data) > high || apb_waits > 12) begin
      fail($sformatf("counter %03x snapshot %0d (error %0d, %0d waits), expected %0d to %0d",
                     address, apb_data, apb_error, apb_waits, low, high));
    end
  endtask

  task automatic wait_config_landed();
    int polls;

    polls = 0;
    forever begin
      apb_read(STATUS);
      if (apb_error || apb_waits != 0) begin
        fail("STATUS read ended with an error or wait states");
      end
      if (!apb_data[1]) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail("STATUS.CONFIG_BUSY stays 1");
      end
    end
  endtask

  // Write the registers that differ from the segment's configuration
  task automatic write_config(input int s, input logic in_reset);
    int writes;

    writes = 0;
    for (int index = 0; index < 16; index++) begin
      if (seg_config[s][index] != register_shadow[index]) begin
        apb_write(config_address(index), seg_config[s][index]);
        if (apb_error) begin
          fail($sformatf("configuration write to %03x ended with an error", config_address(index)));
        end
        if (in_reset && apb_waits != 0) begin
          fail($sformatf("configuration write during the core reset took %0d wait states", apb_waits));
        end
        register_shadow[index] = seg_config[s][index];
        writes++;
      end
    end
    $display("segment %0d: %0d configuration writes", s, writes);
    if (!in_reset) begin
      wait_config_landed();
    end
  endtask

  // Sequencing

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_received(input int s);
    while (exp_segment < s) begin
      @(posedge core_clk);
    end
  endtask

  task automatic start_drivers(input int s);
    in_segment = s;
    in_packet = 0;
    in_beat = 0;
    in_segment_beats = 0;
    in_segment_cells = 0;
    in_segment_copies = 0;
    cl_segment = s;
    cl_entry = 0;
    cl_list = 0;
    cl_list_open = 1'b0;
    in_gap_packet = -1;
    in_gap_left = 0;
    in_stop_packet = -1;
    cl_stop_entry = -1;
    if (seg_window_packet[s] != 32'hFFFF && seg_window_cycles[s] > 0) begin
      window_pid = seg_window_packet[s];
      window_cycles = seg_window_cycles[s];
      window_goal = (seg_more_flags[s] & WINDOW_GOAL) != 0;
    end
    if ((seg_checks[s] & LIST_HOLD) != 0) begin
      cl_stop_entry = 0;
    end
    in_run = (seg_checks[s] & LISTS_FIRST) == 0;
    cl_run = 1'b1;
  endtask

  task automatic clear_counts();
    count_packets = 0;
    count_beats = 0;
    count_copies = 0;
    for (int port = 0; port < 8; port++) begin
      count_port[port] = 0;
    end
  endtask

  task automatic wait_segment_sent();
    logic [11:0] address;

    while (!ingress_finished() || !lists_finished()) begin
      if (snapshot_checks != 0) begin
        main_rng = xorshift(main_rng);
        repeat (2 + main_rng % 20) @(posedge apb_clk);
        case (main_rng[9:8])
          2'd0: address = PACKETS;
          2'd1: address = COPIES;
          2'd2: address = BEATS;
          default: address = PORT_COPIES_BASE + 12'(4 * main_rng[14:12]);
        endcase
        check_snapshot(address);
      end else begin
        @(posedge core_clk);
      end
    end
  endtask

  // Hold egress until ingress stalls, then check the free cells
  task automatic fill_sequence(input int s);
    int stalled;

    stalled = 0;
    while (stalled < 400) begin
      @(posedge core_clk);
      if (ingress_finished()) begin
        fail($sformatf("segment %0d: every packet was taken with out_ready low, the buffer never filled", s));
      end
      stalled = (in_valid && !in_ready) ? stalled + 1 : 0;
      last_progress = core_cycle;
    end

    apb_read(FREE_CELLS);
    $display("segment %0d: ingress stalled after %0d packets, %0d cells, %0d list entries; FREE_CELLS %0d",
             s, in_packet, in_segment_cells, in_segment_copies, apb_data);
    if (apb_error) begin
      fail("FREE_CELLS read ended with an error");
    end
    if (seg_trigger[s] == 0) begin
      if (apb_data != 0 || in_segment_cells < 256 || in_segment_cells > 257) begin
        fail($sformatf("full buffer: FREE_CELLS %0d with %0d cells taken, expected 0 and 256", apb_data, in_segment_cells));
      end
    end else begin
      if (in_segment_copies < 128) begin
        fail($sformatf("copy queue: ingress stalled with %0d copies listed, fewer than the queue holds", in_segment_copies));
      end
      if (int'(apb_data) < 256 - in_segment_cells || int'(apb_data) > 259 - in_segment_cells) begin
        fail($sformatf("copy queue: FREE_CELLS %0d with %0d cells taken", apb_data, in_segment_cells));
      end
    end
    if ((seg_checks[s] & COUNT_EXACT) != 0) begin
      expect_packets(s, "with ingress stalled");
    end
    out_hold = 1'b0;
  endtask

  // PACKETS counts every packet whose last beat was accepted, and nothing moves on ingress
  task automatic expect_packets(input int s, input string when);
    apb_read(PACKETS);
    $display("segment %0d: PACKETS reads %0d %s, %0d packets accepted", s, apb_data, when, count_packets);
    if (apb_error || int'(apb_data) != count_packets) begin
      miss($sformatf("segment %0d: PACKETS reads %0d (error %0d) %s, expected the %0d packets accepted",
                     s, apb_data, apb_error, when, count_packets));
    end
  endtask

  // Fill the copy-list FIFO before the first beat
  // cl_ready is also low until the configuration lands after reset, so wait for an entry first.
  task automatic lists_first(input int s);
    do begin
      @(posedge core_clk);
    end while (!lists_finished() && !(cl_entry > 0 && cl_valid && !cl_ready));
    $display("segment %0d: %0d list entries taken ahead of the first beat", s, cl_entry);
    #(core_drive / 2.0);
    in_run = 1'b1;
  endtask

  // Hold the lists until ingress is done or stalls, then check and release them
  // The next segment's configuration lands before the release, so the held
  // packets show whether their copies took the values of their last beat.
  task automatic hold_lists(input int s);
    int stalled;

    stalled = 0;
    while (!ingress_finished() && stalled < 200) begin
      @(posedge core_clk);
      stalled = (in_valid && !in_ready) ? stalled + 1 : 0;
    end
    wait_core(100);
    if (stalled >= 200) begin
      $display("segment %0d: lists held back, ingress stalled at beat %0d of packet %0d", s, in_beat, in_packet);
    end else begin
      $display("segment %0d: lists held back, all %0d packets taken", s, in_packet);
    end

    if ((seg_checks[s] & STALL_AT_LAST) != 0 && stalled >= 200) begin
      if (!in_last || in_packet < seg_bound[s]) begin
        miss($sformatf("segment %0d: with lists held back in_ready fell at beat %0d of packet %0d (last %0d), expected only at a last beat and after %0d packets",
                       s, in_beat, in_packet, in_last, seg_bound[s]));
      end
    end
    if ((seg_checks[s] & COUNT_EXACT) != 0) begin
      expect_packets(s, "with the lists held back");
    end
    if (s + 1 < segment_count) begin
      write_config(s + 1, 1'b0);
    end
    cl_stop_entry = -1;
  endtask

  // Restart the filter stage and the MAC cluster after a core reset
  // Both drop what the reset cut. The filter stage starts the next segment with the
  // first beat of a packet and the first entry of its list, and the MAC cluster takes
  // the next beat as the first beat of a copy.
  task automatic restart_neighbours(input int s);
    clear_counts();
    exp_segment = s;
    exp_index = 0;
    out_copy_beats = 0;
    out_hold = 1'b0;
    start_drivers(s);
    cl_policy = 0;
    cl_list_open = 1'b1;
  endtask

  // Hold both senders inside a packet and inside the next packet's list
  task automatic cut_ingress(input int s);
    int entry;
    int lists;
    int cycles;

    // Find the third entry of the list after the cut packet's
    entry = 0;
    lists = 0;
    while (lists <= seg_trigger[s]) begin
      lists += int'(vectors[seg_entry_base[s] + entry][20]);
      entry++;
    end
    cl_stop_entry = entry + 2;
    in_stop_packet = seg_trigger[s];
    in_stop_beat = seg_detail[s];

    cycles = 0;
    do begin
      @(posedge core_clk);
      #(core_drive / 2.0);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("ingress never reached beat %0d of packet %0d with list entry %0d", in_stop_beat,
                       in_stop_packet, cl_stop_entry));
      end
    end while (in_packet != in_stop_packet || in_beat != in_stop_beat || cl_entry != cl_stop_entry);

    // Offer the next beat and entry again, so the reset meets them on the port
    in_stop_packet = -1;
    cl_stop_entry = -1;
    $display("cutting packet %0d after %0d of its %0d beats, with %0d entries of the next list accepted",
             in_packet, in_beat, (int'(vectors[seg_packet_base[s] + in_packet][29:16]) + 31) / 32, 2);
    #(core_period * 0.8 - core_drive / 2.0);
  endtask

  // Wait for a copy with three beats taken and more than one still to come
  // The MAC cluster then holds out_ready low, so the rest of the copy queues up inside
  // the block before the reset.
  task automatic cut_egress(input int s);
    logic more;

    while (in_segment_beats < seg_trigger[s]) begin
      @(posedge core_clk);
    end
    do begin
      @(posedge core_clk);
      #(core_drive / 2.0);
      more = exp_segment == s && exp_index < seg_beats[s] && !vectors[seg_beat_base[s] + exp_index][25];
    end while (out_copy_beats != 3 || !more);
    out_hold = 1'b1;
    wait_core(12);
    #(core_drive / 2.0);
    $display("cutting a copy on egress after %0d of its beats, out_ready low for 12 cycles", out_copy_beats);
    #(core_period * 0.8 - core_drive / 2.0);
  endtask

  // Core reset in mid-traffic, then start the next segment
  task automatic core_reset_sequence(input int s);
    if ((seg_more_flags[s] & CUT_INGRESS) != 0) begin
      cut_ingress(s);
    end else if ((seg_more_flags[s] & CUT_EGRESS) != 0) begin
      cut_egress(s);
    end else begin
      while (in_segment_beats < seg_trigger[s]) begin
        @(posedge core_clk);
      end

      // Assert just ahead of an edge with a beat on offer
      @(posedge core_clk);
      #(core_period * 0.8);
    end
    $display("core reset at core cycle %0d, %0d beats of segment %0d sent, %0d egress beats checked, %0d lists ahead of their packets",
             core_cycle, in_segment_beats, s, exp_index, cl_list - in_packet);
    core_rst_n = 1'b0;
    in_run = 1'b0;
    cl_run = 1'b0;

    // Access the registers while the core is in reset
    repeat (6) @(posedge apb_clk);
    apb_read(STATUS);
    if (apb_error || !apb_data[0]) begin
      fail($sformatf("STATUS reads %08x (error %0d) during the core reset, expected CORE_RESET", apb_data, apb_error));
    end
    apb_read(PACKETS);
    if (!apb_error || apb_data != 0 || apb_waits != 0) begin
      fail($sformatf("counter read during the core reset: data %08x error %0d waits %0d, expected an error at once with 0",
                     apb_data, apb_error, apb_waits));
    end
    apb_read(BEATS);
    if (!apb_error || apb_data != 0) begin
      fail("BEATS read during the core reset did not end with an error and 0");
    end
    if ((seg_flags[s + 1] & CONFIG_IN_RESET) != 0) begin
      write_config(s + 1, 1'b1);
    end
    repeat (3) @(posedge apb_clk);

    // Release with a beat, a list entry and an APB counter read in the first cycle
    @(posedge apb_clk);
    #2.0;
    @(posedge core_clk);
    #(core_drive / 2.0);
    restart_neighbours(s + 1);
    core_rst_n = 1'b1;
    $display("core reset released at core cycle %0d", core_cycle);
    apb_read(PACKETS, 1'b1);
    if ((apb_error && apb_data != 0) || (!apb_error && int'(apb_data) > count_packets)) begin
      fail($sformatf("counter read right after the core reset: data %08x error %0d", apb_data, apb_error));
    end
    $display("counter read right after the core reset: data %0d error %0d", apb_data, apb_error);
  endtask

  // Short core reset in traffic
  // A pulse of 3 ns just after an apb_clk edge can end before the APB side samples
  // it, yet the core loses its configuration and any snapshot that a waiting counter
  // read asked for. The readies and the read must still return within the bound.
  task automatic short_reset_sequence(input int s);
    string when;
    string missing;
    int phase;
    int low;
    int high;
    realtime release_time;
    logic in_seen;
    logic cl_seen;
    logic good;

    phase = seg_detail[s];
    low = 0;
    high = 0;
    while (in_segment_beats < seg_trigger[s]) begin
      @(posedge core_clk);
    end

    fork
      // Read a counter across the pulse, or in the first cycle after it
      begin
        if (phase == NO_READ) begin
          @(posedge core_rst_n);
        end else begin
          @(posedge apb_clk);
          #1.0;
          low = count_packets - 2;
        end
        apb_transfer(1'b0, PACKETS, 32'h0, 1'b1, SHORT_RESET_BOUND + 4);
      end

      // Pulse the reset, then wait for both readies
      begin
        if (phase != NO_READ) begin
          wait (apb_psel);
          repeat (phase) @(posedge apb_clk);
        end
        @(posedge apb_clk);
        #0.5;
        core_rst_n = 1'b0;
        in_run = 1'b0;
        cl_run = 1'b0;
        high = count_packets;
        $display("core reset of %0d ns at core cycle %0d, %0d beats of segment %0d sent, %0d egress beats checked, read phase %0d",
                 SHORT_RESET_PULSE_NS, core_cycle, in_segment_beats, s, exp_index, phase);
        #(1.0 * SHORT_RESET_PULSE_NS);
        restart_neighbours(s + 1);
        core_rst_n = 1'b1;
        release_time = $realtime;

        in_seen = 1'b0;
        cl_seen = 1'b0;
        while (!in_seen || !cl_seen) begin
          @(posedge core_clk);
          in_seen |= in_ready;
          cl_seen |= cl_ready;
          if ($realtime - release_time > 10.0 * SHORT_RESET_BOUND) begin
            if (in_seen) begin
              missing = "cl_ready";
            end else if (cl_seen) begin
              missing = "in_ready";
            end else begin
              missing = "in_ready and cl_ready";
            end
            fail($sformatf("%s still low %0d apb_clk cycles after a %0d ns core reset", missing,
                           SHORT_RESET_BOUND, SHORT_RESET_PULSE_NS));
          end
        end
        $display("in_ready and cl_ready high %0.1f ns after the short core reset", $realtime - release_time);
      end
    join

    // A read that waited through the reset ends with an error, or with a snapshot from before it
    if (phase == NO_READ) begin
      when = "right after";
      good = apb_error ? apb_data == 0 : int'(apb_data) <= count_packets;
      $display("counter read right after the short core reset: data %0d, error %0d, %0d waits (%0d packets since)",
               apb_data, apb_error, apb_waits, count_packets);
    end else begin
      when = "across";
      good = apb_error ? apb_data == 0 : int'(apb_data) >= low && int'(apb_data) <= high;
      $display("counter read across the short core reset: data %0d, error %0d, %0d waits (%0d to %0d packets before it)",
               apb_data, apb_error, apb_waits, low, high);
    end
    if (!good) begin
      fail($sformatf("counter read %s the short core reset: data %0d error %0d", when, apb_data, apb_error));
    end

    // Read a counter in the traffic that follows
    wait_core(200);
    check_snapshot(PACKETS);
  endtask

  // Check the idle state after a segment
  task automatic idle_check(input int s);
    while (exp_segment <= s) begin
      @(posedge core_clk);
      skip_empty_segments();
    end
    wait_core(400);
    expect_counter(FREE_CELLS, 256);
    expect_counter(EMPTY, seg_trigger[s]);
    $display("segment %0d drained: FREE_CELLS 256, EMPTY %0d", s, seg_trigger[s]);
  endtask

  // Short core reset while idle
  // The pulse starts just after an apb_clk edge and ends well before the next one, so
  // the APB side may never see the core in reset. It must still send the
  // configuration again, because the core has lost it.
  task automatic idle_reset_sequence(input int s);
    int cycles;

    wait_received(s);
    wait_core(400);
    @(posedge apb_clk);
    #1.0;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(core_drive / 2.0);
    core_rst_n = 1'b1;
    clear_counts();
    $display("short core reset at core cycle %0d, block idle", core_cycle);

    // Wait for the readies, which return once the configuration has landed
    cycles = 0;
    while (!in_ready || !cl_ready) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 400) begin
        fail("in_ready and cl_ready still low 400 core cycles after a short core reset");
      end
    end
    $display("in_ready and cl_ready high %0d core cycles after the short core reset", cycles);

    // Check the state left by the reset
    wait_config_landed();
    expect_register(STATUS, 32'h0);
    expect_counter(FREE_CELLS, 256);
    expect_counter(PACKETS, 0);
    expect_counter(BEATS, 0);
  endtask

  // APB reset in mid-traffic
  // The first reset of a run lands in the access phase of a read that stays held through
  // the reset; the second is followed by a new access in the first cycle after it ends.
  int apb_resets = 0;

  task automatic apb_reset_sequence(input int s);
    logic held;
    int waits;

    held = apb_resets == 0;
    apb_resets++;
    while (in_segment_beats < seg_trigger[s]) begin
      @(posedge core_clk);
    end

    if (held) begin
      @(posedge apb_clk);
      #1.0;
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = PROFILE_BASE + 12'h00C;
      @(posedge apb_clk);
      #1.0;
      apb_penable = 1'b1;
      #2.0;
    end else begin
      #0.37;
    end
    apb_rst_n = 1'b0;
    $display("APB reset at core cycle %0d (held read %0d), egress at beat %0d of segment %0d",
             core_cycle, held, exp_index, exp_segment);
    repeat (6) @(posedge apb_clk);

    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    for (int index = 0; index < 16; index++) begin
      register_shadow[index] = '0;
    end

    if (held) begin
      // The held read completes once the reset is over, with the reset value
      waits = 0;
      do begin
        @(posedge apb_clk);
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail("the read held through the APB reset did not complete");
        end
      end while (!apb_pready);
      apb_data = apb_prdata;
      apb_error = apb_pslverr;
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      $display("read held through the APB reset: data %08x, error %0d, %0d cycles after the release",
               apb_data, apb_error, waits);
    end else begin
      apb_read(PROFILE_BASE + 12'h004, 1'b1);
      $display("read in the first cycle after the APB reset: data %08x, error %0d, %0d waits",
               apb_data, apb_error, apb_waits);
    end
    if (apb_error || apb_data != 0) begin
      fail($sformatf("read right after the APB reset: data %08x, error %0d, expected the reset value 0",
                     apb_data, apb_error));
    end
    apb_write(SLICE_BASE + 12'h01C, 32'h0, 1'b1);
    if (apb_error) begin
      fail("APB write after the APB reset ended with an error");
    end

    // Registers read their reset values and the counters keep counting
    for (int index = 0; index < 16; index++) begin
      expect_register(config_address(index), 32'h0);
    end
    wait_config_landed();
    check_snapshot(PACKETS);
    check_snapshot(BEATS);
  endtask

  // Register checks after reset
  task automatic register_checks();
    logic [11:0] unmapped [10];
    logic [11:0] read_only [6];

    $display("register reset values");
    wait_config_landed();
    for (int index = 0; index < 16; index++) begin
      expect_register(config_address(index), 32'h0);
    end
    expect_register(STATUS, 32'h0);
    expect_counter(PACKETS, 0);
    expect_counter(COPIES, 0);
    expect_counter(BEATS, 0);
    expect_counter(EMPTY, 0);
    expect_counter(FREE_CELLS, 256);
    for (int port = 0; port < 8; port++) begin
      expect_counter(PORT_COPIES_BASE + 12'(4 * port), 0);
    end

    $display("unmapped and read-only addresses");
    unmapped = '{12'h044, 12'h048, 12'h07C, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h140, 12'h200, 12'hFFC};
    for (int index = 0; index < 10; index++) begin
      expect_register(unmapped[index], 32'h0, 1'b1);
      expect_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    read_only = '{STATUS, PACKETS, BEATS, EMPTY, FREE_CELLS, PORT_COPIES_BASE + 12'h00C};
    for (int index = 0; index < 6; index++) begin
      expect_write(read_only[index], 32'h0000_0055, 1'b1);
    end
    expect_counter(FREE_CELLS, 256);
    expect_counter(EMPTY, 0);

    $display("register fields");
    for (int index = 0; index < 8; index++) begin
      expect_write(PROFILE_BASE + 12'(4 * index), 32'hFFFF_C0FF, 1'b0);
      wait_config_landed();
      expect_register(PROFILE_BASE + 12'(4 * index), 32'h0000_407F);
      expect_write(SLICE_BASE + 12'(4 * index), 32'hFFFF_FFFF, 1'b0);
      wait_config_landed();
      expect_register(SLICE_BASE + 12'(4 * index), 32'h0000_3FFF);
    end
    expect_write(PROFILE_BASE + 12'h008, 32'h0000_2A55, 1'b0);
    expect_register(PROFILE_BASE + 12'h008, 32'h0000_2A55);
    expect_write(SLICE_BASE + 12'h014, 32'h0000_2AAA, 1'b0);
    expect_register(SLICE_BASE + 12'h014, 32'h0000_2AAA);

    $display("SPAN above 64");
    expect_write(PROFILE_BASE + 12'h008, 32'h0000_4100, 1'b1);
    expect_register(PROFILE_BASE + 12'h008, 32'h0000_2A55);
    expect_write(PROFILE_BASE + 12'h008, 32'h0000_7F01, 1'b1);
    expect_register(PROFILE_BASE + 12'h008, 32'h0000_2A55);
    expect_write(PROFILE_BASE + 12'h008, 32'h0000_4000, 1'b0);
    expect_register(PROFILE_BASE + 12'h008, 32'h0000_4000);

    $display("address bits 1:0");
    expect_register(SLICE_BASE + 12'h016, 32'h0000_2AAA);
    expect_write(SLICE_BASE + 12'h007, 32'h0000_0123, 1'b0);
    expect_register(SLICE_BASE + 12'h004, 32'h0000_0123);

    $display("write timing and CONFIG_BUSY");
    wait_config_landed();
    apb_write(SLICE_BASE, 32'h0000_0011);
    if (apb_error || apb_waits != 0) begin
      fail($sformatf("write with CONFIG_BUSY 0 took %0d wait states", apb_waits));
    end
    apb_read(STATUS, 1'b1);
    if (!apb_data[1]) begin
      fail("STATUS.CONFIG_BUSY reads 0 right after a configuration write");
    end
    apb_write(SLICE_BASE + 12'h004, 32'h0000_0022, 1'b1);
    if (apb_error || apb_waits != 0) begin
      fail($sformatf("write during a configuration transfer took %0d wait states", apb_waits));
    end
    wait_config_landed();

    // Return to the reset values
    for (int index = 0; index < 16; index++) begin
      apb_write(config_address(index), 32'h0);
      register_shadow[index] = '0;
    end
    wait_config_landed();
    for (int index = 0; index < 16; index++) begin
      expect_register(config_address(index), 32'h0);
    end
  endtask

  // Final checks
  task automatic finish_run();
    logic [11:0] address;

    wait_received(segment_count);
    out_hold = 1'b0;
    wait_core(400);
    if (out_valid) begin
      fail("out_valid high after every expected beat was taken");
    end

    apb_read(FREE_CELLS);
    if (apb_error || apb_data != 256) begin
      fail($sformatf("FREE_CELLS reads %0d at the end, expected 256", apb_data));
    end
    expect_register(STATUS, 32'h0);
    for (int index = 0; index < 12; index++) begin
      address = index < 4 ? PACKETS + 12'(4 * index) : PORT_COPIES_BASE + 12'(4 * (index - 4));
      expect_counter(address, expected_counters[index]);
    end
    if (count_packets != int'(expected_counters[0]) || count_copies != int'(expected_counters[1])
        || count_beats != int'(expected_counters[2])) begin
      fail("the bench's own counts differ from the expected counters");
    end
    $display("counters: PACKETS %0d COPIES %0d BEATS %0d EMPTY %0d, FREE_CELLS 256",
             expected_counters[0], expected_counters[1], expected_counters[2], expected_counters[3]);

    if (window_pid != 0 && !window_done) begin
      fail("the throughput window did not complete");
    end
    for (int s = 0; s < segment_count; s++) begin
      if ((seg_checks[s] & (RELEASE_BURST | QUEUED_GAPLESS)) != 0 && !judged[s]) begin
        fail($sformatf("segment %0d: its measurement was never judged", s));
      end
    end
  endtask

  // Pause ingress inside a packet
  // The gap is two cycles long, so the writer waits at a cell boundary with the
  // link queue part full. A longer gap would hide a stale link write behind later ones.
  localparam int PAUSE_INGRESS = 32;
  localparam int PAUSE_CYCLES = 2;

  task automatic pause_ingress(input int s);
    int cycles;

    in_stop_packet = seg_trigger[s];
    in_stop_beat = seg_detail[s];
    cycles = 0;
    do begin
      @(posedge core_clk);
      #(core_drive / 2.0);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("ingress never reached beat %0d of packet %0d", in_stop_beat, in_stop_packet));
      end
    end while (in_packet != in_stop_packet || in_beat != in_stop_beat);

    // Offer the beat again after the gap
    repeat (PAUSE_CYCLES) @(posedge core_clk);
    #(core_drive / 2.0);
    in_stop_packet = -1;
    $display("segment %0d: ingress paused for %0d cycles before beat %0d of packet %0d", s, PAUSE_CYCLES,
             in_beat, in_packet);
  endtask

  // Land two sets around a beat that waits for a cell
  // The packet before the stop ends with its list held back, so the first set
  // moves the epoch. The second set must land while the older non-last beat
  // still waits in the holding register behind a full buffer and egress is held.
  localparam int HELD_BEAT_CONFIG = 64;
  localparam int SPARE_SLICE = 15;

  task automatic config_behind_held_beat(input int s);
    int entry;
    int lists;

    // Find the list of the packet before the stop
    entry = 0;
    lists = 0;
    while (lists < seg_trigger[s] - 1) begin
      lists += int'(vectors[seg_entry_base[s] + entry][20]);
      entry++;
    end
    cl_stop_entry = entry;
    in_stop_packet = seg_trigger[s];
    in_stop_beat = seg_detail[s];
    while (in_packet != in_stop_packet || in_beat != in_stop_beat || cl_entry != cl_stop_entry) begin
      @(posedge core_clk);
    end
    wait_core(100);
    $display("segment %0d: stopped before beat %0d of packet %0d, list %0d held back, in_ready %0d",
             s, in_beat, in_packet, lists, in_ready);

    // Move the epoch with a set that only an unused slice length tells apart
    register_shadow[SPARE_SLICE] = register_shadow[SPARE_SLICE] + 1;
    apb_write(config_address(SPARE_SLICE), register_shadow[SPARE_SLICE]);
    if (apb_error) begin
      fail("configuration write ended with an error");
    end
    wait_config_landed();

    // Let the held list issue, then take the last beat under the new epoch
    cl_stop_entry = -1;
    wait_core(50);
    #(core_drive / 2.0);
    in_stop_packet = -1;
    wait_core(50);

    $display("segment %0d: next set written behind the held beat", s);
    write_config(s + 1, 1'b0);
    out_hold = 1'b0;
  endtask

  // Move ingress alone to a later segment, whose lists follow once the older ones are in
  task automatic start_ingress(input int s);
    @(posedge core_clk);
    #(core_drive / 2.0);
    in_segment = s;
    in_packet = 0;
    in_beat = 0;
    in_segment_beats = 0;
    in_segment_cells = 0;
    in_gap_packet = -1;
    in_gap_left = 0;
    in_stop_packet = -1;
    in_run = 1'b1;
  endtask

  task automatic wait_ingress_done(input int s, input int limit);
    int cycles;

    cycles = 0;
    while (!ingress_finished()) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("segment %0d: ingress took %0d of %0d packets in %0d core cycles", s, in_packet,
                       seg_packets[s], limit));
      end
    end
  endtask

  task automatic wait_lists_done(input int s, input int limit);
    int cycles;

    cycles = 0;
    while (cl_segment != s || !lists_finished()) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("list entries still waiting %0d core cycles after egress resumed", limit));
      end
    end
  endtask

  // Write the registers that differ from a segment's configuration, without waiting for them to land
  task automatic write_values(input int s, input int wait_limit, output int most_waits);
    most_waits = 0;
    for (int index = 0; index < 16; index++) begin
      if (seg_config[s][index] != register_shadow[index]) begin
        apb_transfer(1'b1, config_address(index), seg_config[s][index], 1'b0, wait_limit);
        if (apb_error) begin
          fail($sformatf("configuration write to %03x ended with an error", config_address(index)));
        end
        register_shadow[index] = seg_config[s][index];
        most_waits = apb_waits > most_waits ? apb_waits : most_waits;
      end
    end
  endtask

  // APB reset while ended packets hold both configuration sets
  // Segment s is stored under the first set, s + 1 ends under the second, the packet of
  // s + 2 ends after the reset, and the value of s + 3 is written once it has ended.
  task automatic held_apb_reset_sequence(input int s);
    int cycles;
    int waits;
    logic written;
    realtime ended;

    // Store the packets with egress held
    wait_ingress_done(s, 4000);
    wait_core(100);
    $display("segment %0d: %0d packets stored with out_ready low, %0d list entries taken", s, in_packet, cl_entry);

    // Land the second set and end one packet under it
    write_config(s + 1, 1'b0);
    start_ingress(s + 1);
    wait_ingress_done(s + 1, 400);
    wait_core(20);

    // Pulse the APB reset for 30 ns
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b0;
    #30.0;
    apb_rst_n = 1'b1;
    for (int index = 0; index < 16; index++) begin
      register_shadow[index] = '0;
    end
    $display("APB reset of 30 ns released at %0t ps, core cycle %0d", $time, core_cycle);

    // Send the next packet once in_ready is high again
    cycles = 0;
    while (!in_ready && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("in_ready %0d after %0d core cycles", in_ready, cycles);
    start_ingress(s + 2);

    // Its last beat may wait for the reset values, which land only once egress moves
    cycles = 0;
    while (!ingress_finished() && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!ingress_finished()) begin
      $display("segment %0d: last beat still waits with out_ready low, egress released", s + 2);
      out_hold = 1'b0;
      wait_ingress_done(s + 2, 20000);
    end
    ended = $realtime;
    $display("segment %0d: last beat of the %0d-byte packet accepted at %0t ps",
             s + 2, int'(vectors[seg_packet_base[s + 2]][29:16]), $time);

    // Write the later value after it ended, then release egress
    written = 1'b0;
    fork
      begin
        write_values(s + 3, 4000, waits);
        written = 1'b1;
      end
      begin
        cycles = 0;
        while (!written && cycles < 20) begin
          @(posedge apb_clk);
          cycles++;
        end
        out_hold = 1'b0;
      end
    join
    $display("segment %0d: value written %0.1f ns after that beat, %0d wait states", s + 3, $realtime - ended, waits);

    wait_lists_done(s + 2, 20000);
    wait_config_landed();
  endtask

  // Configuration writes while ended packets hold both sets
  // Segment s is stored under the first set and s + 1 lands the second. The packet of
  // s + 1 ends a chosen number of core cycles after the write of s + 2 starts, so that
  // it may end under the second set while that write's transfer starts. The write of
  // s + 3 follows, and egress stays held while it waits.
  task automatic blocked_write_sequence(input int s);
    int waits;
    int first_waits;
    int held;
    int pid;
    longint issued;
    logic written;

    // Store the packets with egress held, then land the second set
    wait_ingress_done(s, 4000);
    wait_core(100);
    write_config(s + 1, 1'b0);

    // Hold the next packet back until the write starts
    start_ingress(s + 1);
    in_stop_packet = 0;
    in_stop_beat = 0;
    wait_core(10);

    fork
      write_values(s + 2, APB_WAIT_LIMIT, first_waits);
      begin
        wait (apb_psel);
        issued = core_cycle;
        repeat (seg_detail[s]) @(posedge core_clk);
        #(core_drive / 2.0);
        in_stop_packet = -1;
      end
    join
    wait_ingress_done(s + 1, 400);
    pid = int'(vectors[seg_packet_base[s + 1]][15:0]);

    // Write again with egress held, for a bounded time
    written = 1'b0;
    fork
      begin
        write_values(s + 3, WRITE_HOLD_CYCLES + 4000, waits);
        written = 1'b1;
      end
      begin
        held = 0;
        while (!written && held < WRITE_HOLD_CYCLES) begin
          @(posedge apb_clk);
          held++;
        end
        out_hold = 1'b0;
      end
    join
    $display("segment %0d: packet ended %0d core cycles after the first write started; writes waited %0d and %0d apb_clk cycles",
             s, packet_end[pid] - issued, first_waits, waits);
    if (first_waits > CONFIG_WRITE_BOUND || waits > CONFIG_WRITE_BOUND) begin
      miss($sformatf("segment %0d: a PROFILE write waited %0d apb_clk cycles with apb_pready low (packet ended %0d core cycles after the write before it, egress held for %0d apb_clk cycles), bound %0d; a write completes in its first access cycle (interface, Access timing)",
                     s, first_waits > waits ? first_waits : waits, packet_end[pid] - issued, held,
                     CONFIG_WRITE_BOUND));
    end

    wait_lists_done(s + 1, 20000);
  endtask

  // Settings of a vector file, from its name
  task automatic choose_settings(input string name);
    in_gap_percent = 0;
    cl_gap_percent = 0;
    out_random = 0;
    late_lists = 0;
    snapshot_checks = 0;
    test_mode = 1'b0;

    case (name)
      "workload", "corners", "longslice": ;
      "backpressure": begin
        in_gap_percent = 10;
        cl_gap_percent = 10;
        out_random = 1;
        snapshot_checks = 1;
      end
      "fullbuf": out_random = 1;
      "release_walkers", "link_pause", "held_beat_config", "walker_stall": ;
      "core_reset": out_random = 1;
      "apb_reset": begin
        out_random = 1;
        in_gap_percent = 5;
      end
      "registers": snapshot_checks = 1;
      "same_bank", "directed", "queued_read", "short_reset", "reset_midpacket", "empty_copy": ;
      "config_at_end", "late_lists", "finish_queue", "long_release", "empty_lists", "packet_count",
      "drop_merge": ;
      "apb_reset_wait", "config_write_wait", "tail_release", "read_run", "bank_read_wait",
      "pending_counts": ;
      "test_mode": begin
        test_mode = 1'b1;
        out_random = 1;
      end
      "random": begin
        in_gap_percent = 20;
        cl_gap_percent = 20;
        out_random = 1;
        late_lists = 1;
        snapshot_checks = 1;
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Put both domains in reset and return the bench to its starting state
  // The random generators restart from their first values, so a vector file
  // played after another one sees the same choices as in a run of its own.
  task automatic restart_bench();
    in_run = 1'b0;
    cl_run = 1'b0;
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);

    clear_counts();
    last_progress = core_cycle;
    in_segment = 0;
    in_packet = 0;
    in_beat = 0;
    in_segment_beats = 0;
    in_segment_cells = 0;
    in_segment_copies = 0;
    in_window_first = 1'b0;
    in_rng = 32'h1234_5678;
    in_gap_packet = -1;
    in_gap_left = 0;
    in_stop_packet = -1;
    in_stop_beat = 0;
    cl_segment = 0;
    cl_entry = 0;
    cl_list = 0;
    cl_policy = 0;
    cl_release = 0;
    cl_list_open = 1'b0;
    cl_rng = 32'h0BAD_F00D;
    cl_stop_entry = -1;
    cl_list_first = 0;
    cl_list_size = 1;
    out_hold = 1'b0;
    out_low_left = 0;
    out_rng = 32'h2468_ACE1;
    exp_segment = 0;
    exp_index = 0;
    out_copy_beats = 0;
    window_pid = 0;
    window_cycles = 0;
    window_left = 0;
    window_started = 1'b0;
    window_done = 1'b0;
    window_ingress = 0;
    window_egress = 0;
    window_goal = 1'b0;
    main_rng = 32'h1357_9BDF;
    apb_resets = 0;
    packet_end.delete();
    list_end.delete();
    for (int index = 0; index < 16; index++) begin
      register_shadow[index] = '0;
    end
  endtask

  // Play one vector file from reset
  task automatic play_case(input string name);
    int s;
    logic started;

    case_name = name;
    case_start = $realtime;
    $display("case %s", name);
    choose_settings(name);
    load_vectors(name);

    // Release both resets
    repeat (8) @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_drive / 2.0);
    core_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);

    if (name == "registers" || name == "test_mode") begin
      register_checks();
    end

    // Start checked segments with the configuration in the core, so ingress is ready
    if (seg_checks[0] != 0) begin
      wait_config_landed();
    end

    s = 0;
    started = 1'b0;
    while (s < segment_count) begin
      if (!started) begin
        if (s > 0 && ((seg_flags[s] & FILL) != 0 || ((seg_flags[s] & WRITE_CONFIG) != 0
                      && (seg_flags[s - 1] & HOLD_OUTPUT) == 0))) begin
          wait_received(s);
        end
        if (s > 0 && (seg_flags[s - 1] & HOLD_OUTPUT) != 0) begin
          wait_core(200);
        end
        if (s > 0 && (seg_flags[s] & PREFIX_ONLY) != 0) begin
          wait_received(s);
        end
        if ((seg_flags[s] & IDLE_RESET) != 0) begin
          idle_reset_sequence(s);
        end
        if ((seg_flags[s] & WRITE_CONFIG) != 0) begin
          write_config(s, 1'b0);
        end
        out_hold = (seg_flags[s] & (HOLD_OUTPUT | FILL)) != 0;
        $display("segment %0d starts at core cycle %0d", s, core_cycle);
        @(posedge core_clk);
        #(core_drive / 2.0);
        start_drivers(s);
      end
      started = 1'b0;

      if ((seg_flags[s] & PREFIX_ONLY) != 0) begin
        if ((seg_more_flags[s] & SHORT_RESET) != 0) begin
          short_reset_sequence(s);
        end else begin
          core_reset_sequence(s);
        end
        started = 1'b1;
      end else begin
        if ((seg_checks[s] & LISTS_FIRST) != 0) begin
          lists_first(s);
        end
        if ((seg_flags[s] & APB_RESET) != 0) begin
          apb_reset_sequence(s);
        end
        if ((seg_flags[s] & FILL) != 0) begin
          fill_sequence(s);
        end
        if ((seg_checks[s] & LIST_HOLD) != 0) begin
          hold_lists(s);
        end
        if ((seg_more_flags[s] & PAUSE_INGRESS) != 0) begin
          pause_ingress(s);
        end
        if ((seg_more_flags[s] & HELD_BEAT_CONFIG) != 0) begin
          config_behind_held_beat(s);
        end

        // These sequences play the segments that follow as well
        if ((seg_checks[s] & HELD_APB_RESET) != 0) begin
          held_apb_reset_sequence(s);
          s += 2;
        end
        if ((seg_checks[s] & BLOCKED_WRITE) != 0) begin
          blocked_write_sequence(s);
          s += 3;
        end
        wait_segment_sent();
        $display("segment %0d sent by core cycle %0d", s, core_cycle);
        if ((seg_more_flags[s] & CHECK_IDLE) != 0) begin
          idle_check(s);
        end
      end
      s++;
    end

    finish_run();
    $display("case %s done at core cycle %0d", name, core_cycle);
  endtask

  // Main sequence
  // +test names the first vector file and +then a comma-separated list of files
  // that follow it, each from a reset of both domains.
  initial begin
    string then_list;
    string names [$];
    int first;

    for (int index = 0; index < 16; index++) begin
      register_shadow[index] = '0;
    end
    for (int port = 0; port < 8; port++) begin
      count_port[port] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    names.push_back(test_name);

    // Split the list of the files that follow
    if ($value$plusargs("then=%s", then_list)) begin
      first = 0;
      for (int index = 0; index <= then_list.len(); index++) begin
        if (index == then_list.len() || then_list[index] == ",") begin
          if (index > first) begin
            names.push_back(then_list.substr(first, index - 1));
          end
          first = index + 1;
        end
      end
    end

    foreach (names[index]) begin
      if (index > 0) begin
        figure_prefix = {"result ", names[index], "_"};
        restart_bench();
      end
      play_case(names[index]);
    end

    if (misses != 0) begin
      $display("BENCH FAIL %0d checks missed", misses);
    end else if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
