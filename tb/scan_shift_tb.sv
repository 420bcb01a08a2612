// Falcon-RPL scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Ports, in shift mode with both clocks on one 10 ns clock
  logic         clock = 1'b0;
  logic [33:0]  scan_in = '0;
  logic [33:0]  scan_out;
  logic         in_ready;
  logic         cl_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [5:0]   out_bytes;
  logic         out_last;
  logic [2:0]   out_port;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  falcon_rpl dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (256'h0),
    .in_last     (1'b0),
    .in_bytes    (6'd32),
    .cl_valid    (1'b0),
    .cl_ready    (cl_ready),
    .cl_port     (3'd0),
    .cl_slice    (14'd0),
    .cl_profile  (3'd0),
    .cl_last     (1'b0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_bytes   (out_bytes),
    .out_last    (out_last),
    .out_port    (out_port),
    .apb_clk     (clock),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // QN of every scan flop in the netlist, generated from it
  `include "scan_flops.svh"

  // Chain table, read at run time: lengths, inversions, first entries, then flop numbers
  localparam int CHAINS = 34;
  localparam int TABLE_WORDS = 3 * CHAINS + FLOPS;

  int               table_words [TABLE_WORDS];
  logic [FLOPS-1:0] baseline;

  function automatic int chain_length(input int chain);
    return table_words[chain];
  endfunction

  function automatic logic inverted(input int chain);
    return table_words[CHAINS + chain] != 0;
  endfunction

  function automatic logic flop(input int chain, input int position);
    return flop_qn[table_words[3 * CHAINS + table_words[2 * CHAINS + chain] + position]];
  endfunction

  function automatic logic flop_base(input int chain, input int position);
    return baseline[table_words[3 * CHAINS + table_words[2 * CHAINS + chain] + position]];
  endfunction

  // Pattern schedule in shift cycles, set from the longest chain
  int longest;
  int code_bits;
  int alternate_end;
  int marker_start;
  int walk_end;
  int load_end;
  int shift_end;

  // Give every flop of every chain its own code, so a swap shows in some load
  function automatic int flop_code(input int chain, input int position);
    return position + 1 + (longest + 1) * chain;
  endfunction

  // Bit that enters a chain before shift edge n
  function automatic logic stream(input int chain, input int n);
    int load;
    int position;

    if (n < alternate_end) begin
      return 1'((n + chain) % 2);
    end else if (n < walk_end) begin
      return n == marker_start + chain;
    end else if (n < load_end) begin
      load = (n - walk_end) / longest;
      position = longest - 1 - (n - walk_end) % longest;
      return 1'((flop_code(chain, position) >> load) & 1);
    end
    return 1'b0;
  endfunction

  int             edges = 0;
  logic           running = 1'b0;
  int             out_errors [CHAINS];
  int             flop_errors [CHAINS];
  int             marker_delay [CHAINS];

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  // Compare every flop against its code in one load
  task automatic compare_load(input int load);
    logic expected;
    logic seen;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        expected = 1'((flop_code(chain, position) >> load) & 1);
        seen = flop(chain, position) ^ flop_base(chain, position);
        if (seen !== expected) begin
          flop_errors[chain]++;
          if (flop_errors[chain] <= 3) begin
            $display("flop mismatch: chain %0d position %0d load %0d holds %b, expected %b", chain, position,
                     load, seen, expected);
          end
        end
      end
    end
  endtask

  // Check scan_out and the flops after each edge, then drive the next bits
  always @(negedge clock) begin
    logic expected;

    for (int chain = 0; chain < CHAINS && running; chain++) begin
      if (edges >= chain_length(chain)) begin
        expected = stream(chain, edges - chain_length(chain)) ^ inverted(chain);
        if (scan_out[chain] !== expected) begin
          out_errors[chain]++;
          if (out_errors[chain] <= 3) begin
            $display("scan_out mismatch: chain %0d after %0d edges is %b, expected %b", chain, edges,
                     scan_out[chain], expected);
          end
        end
      end
      if (marker_delay[chain] < 0 && edges >= marker_start + chain && edges < walk_end
          && scan_out[chain] !== inverted(chain)) begin
        marker_delay[chain] = edges - marker_start - chain;
      end
    end

    if (running && edges == walk_end) begin
      baseline = flop_qn;
    end
    if (running && edges > walk_end && edges <= load_end && (edges - walk_end) % longest == 0) begin
      compare_load((edges - walk_end) / longest - 1);
    end

    for (int chain = 0; chain < CHAINS && running; chain++) begin
      scan_in[chain] = stream(chain, edges);
    end
  end

  always #5 clock = ~clock;

  initial begin
    string table_file;
    int failed;

    // Read the chain table and size the schedule
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan shift bench error: no +chains=FILE");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $readmemh(table_file, table_words);
    longest = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    code_bits = $clog2(longest + (longest + 1) * (CHAINS - 1) + 1);
    alternate_end = 2 * longest;
    marker_start = 3 * longest;
    walk_end = marker_start + CHAINS + longest;
    load_end = walk_end + code_bits * longest;
    shift_end = load_end + longest;

    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain] = 0;
      flop_errors[chain] = 0;
      marker_delay[chain] = -1;
    end
    $display("shift: %0d chains, longest %0d flops, %0d cycles at 10 ns", CHAINS, longest, shift_end);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream(chain, 0);
    end
    running = 1'b1;

    wait (edges == shift_end);
    @(negedge clock);
    #1;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverted %0d, marker after %0d cycles, %0d scan_out mismatches, %0d flop mismatches",
               chain, chain_length(chain), inverted(chain), marker_delay[chain], out_errors[chain], flop_errors[chain]);
      if (marker_delay[chain] != chain_length(chain) || out_errors[chain] != 0 || flop_errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
