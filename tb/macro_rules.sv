// Macro-pin rules of the bench

`timescale 1ns / 1ps

// The pin monitors are bound to the macro and clock-gate models, whose instances keep their
// names in the RTL and in every netlist. Sign-off builds the bench without this file,
// because its bench must not reach inside the design.
package rpl_macro_rules;

  logic core_reset = 1'b1;
  string violation = "";

  // Copy-queue register files
  int queue_files = 0;
  int queue_reads = 0;
  int queue_writes = 0;
  int queue_held [2] = '{0, 0};

  // Bank macros and their read-data clock gates
  int bank_macros = 0;
  int read_gates = 0;
  int gate_edges = 0;
  int gate_loads = 0;
  logic [1:0] bank_read_last [4] = '{default: 2'b00};
  logic [1:0] bank_read_before [4] = '{default: 2'b00};

  // Head-cell counts taken to 0 by a writer's drop and a scheduler's decrement together
  int merged_zero = 0;

  // Keep the first violation
  function automatic void report(input string text);
    if (violation == "") begin
      violation = text;
    end
  endfunction

  function automatic logic contains(input string path, input string part);
    for (int index = 0; index + part.len() <= path.len(); index++) begin
      if (path.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Take the bank number from an instance path, or -1
  function automatic int bank_of(input string path);
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 6) == "g_bank[") begin
        return int'(path.getc(index + 7)) - 48;
      end
    end
    return -1;
  endfunction

endpackage

// Copy-queue register file
// A word holds a descriptor from the edge that writes it to the edge at which the
// read address moves past it. A word is written only while it is free and read only
// while it holds a descriptor, so an empty queue is never read and no word is read in
// the cycle that writes it. The read address moves by one word, past a word just read.
module rpl_queue_file_monitor (
  input logic       clock,
  input logic       read,
  input logic [6:0] read_address,
  input logic       write,
  input logic [6:0] write_address
);

  import rpl_macro_rules::*;

  int file = 0;
  string name = "";
  logic [127:0] holding = '0;
  logic [6:0] last_address = '0;
  logic last_read = 1'b0;
  logic restart = 1'b1;

  initial begin
    name = $sformatf("%m");
    file = queue_files;
    queue_files++;
  end

  // The reset clears the read address at an edge without a read, so the first edge
  // after the reset takes the address as it is.
  always @(posedge clock) begin
    if (core_reset) begin
      holding = '0;
      restart = 1'b1;
    end else begin
      // Free the word that the read address has left
      if (restart) begin
        restart = 1'b0;
      end else if (read_address != last_address) begin
        if (read_address != last_address + 7'd1) begin
          report($sformatf("%s: read address moved from %0d to %0d", name, last_address, read_address));
        end
        if (!last_read) begin
          report($sformatf("%s: read address left word %0d without reading it", name, last_address));
        end
        holding[last_address] = 1'b0;
      end

      // Read only a word that holds a descriptor
      if (read) begin
        queue_reads++;
        if (!holding[read_address]) begin
          report($sformatf("%s: word %0d read while it holds no descriptor", name, read_address));
        end
      end

      // Write only a free word
      if (write) begin
        queue_writes++;
        if (holding[write_address]) begin
          report($sformatf("%s: word %0d written while it still holds a descriptor", name, write_address));
        end
        holding[write_address] = 1'b1;
      end
    end
    last_address = read_address;
    last_read = read;
    if (file < 2) begin
      queue_held[file] = $countones(holding);
    end
  end

endmodule

// Bank macro
// Records whether the macro read at each of the last two edges.
module rpl_bank_macro_monitor (
  input logic clock,
  input logic enable,
  input logic write
);

  import rpl_macro_rules::*;

  int bank = -1;
  int half = 0;

  initial begin
    bank = bank_of($sformatf("%m"));
    half = contains($sformatf("%m"), "u_bank_hi") ? 1 : 0;
    if (bank >= 0 && bank < 4) begin
      bank_macros++;
    end else begin
      report($sformatf("no bank number in %m"));
    end
  end

  always @(posedge clock) begin
    if (bank >= 0 && bank < 4) begin
      bank_read_before[bank][half] = bank_read_last[bank][half];
      bank_read_last[bank][half] = enable && !write;
    end
  end

endmodule

// Bank read-data clock gate
// A bank's read-data registers take a clock edge exactly at the edge after a read of
// its two macros, which are read together, so what the macros drive while idle or
// writing never reaches the registers. Judged while scan_en is low, at edges that
// follow an edge outside the core reset.
module rpl_read_gate_monitor (
  input logic clock,
  input logic test_enable,
  input logic gated_clock
);

  import rpl_macro_rules::*;

  int bank = -1;
  int loads = 0;
  string name = "";
  logic reset_last = 1'b1;
  logic reset_before = 1'b1;
  logic shift_last = 1'b1;
  logic shift_before = 1'b1;

  // Pick the bank read gates among all clock gates
  initial begin
    name = $sformatf("%m");
    if (contains(name, "u_read_gate")) begin
      bank = bank_of(name);
      if (bank >= 0 && bank < 4) begin
        read_gates++;
      end else begin
        report($sformatf("no bank number in %s", name));
        bank = -1;
      end
    end
  end

  always @(posedge gated_clock) begin
    loads++;
  end

  always @(posedge clock) begin
    reset_before = reset_last;
    reset_last = core_reset;
    shift_before = shift_last;
    shift_last = test_enable;
  end

  // Compare the load at the last edge with the read at the edge before
  always @(negedge clock) begin
    if (bank >= 0 && !reset_before && !shift_before && !shift_last) begin
      gate_edges++;
      gate_loads += loads;
      if (bank_read_before[bank][0] != bank_read_before[bank][1]) begin
        report($sformatf("bank %0d: one of its two macros read without the other", bank));
      end else if (loads != 0 && !bank_read_before[bank][0]) begin
        report($sformatf("%s: bank %0d read-data registers loaded with no macro read at the edge before", name, bank));
      end else if (loads == 0 && bank_read_before[bank][0]) begin
        report($sformatf("%s: bank %0d read-data registers did not load after a macro read", name, bank));
      end
    end
    loads = 0;
  end

endmodule

// Reference counts
// Counts the cycles in which the writer's drop of an empty copy and the scheduler's
// decrement at a copy's end meet on one head cell and take its count to 0. This
// monitor is bound to an RTL module, so it counts in runs on the RTL only.
module rpl_count_merge_monitor (
  input logic clock,
  input logic drop_same,
  input logic dec_zero
);

  import rpl_macro_rules::*;

  always @(posedge clock) begin
    if (!core_reset && drop_same && dec_zero) begin
      merged_zero++;
    end
  end

endmodule

// Bench side
// Takes the core reset from the bench and ends the run at the first violation. At the
// end of a run every rule must have found its instances and judged some accesses, and
// the copy queue must be empty.
module rpl_macro_rule_report (
  input logic core_clk,
  input logic core_rst_n
);

  import rpl_macro_rules::*;

  always @(core_rst_n) begin
    core_reset = !core_rst_n;
  end

  logic reported = 1'b0;
  int merge_goal = 0;

  // Ask for merged decrements when the run is built for them
  initial begin
    void'($value$plusargs("merged_drops=%d", merge_goal));
  end

  always @(posedge core_clk) begin
    if (violation != "" && !reported) begin
      reported = 1'b1;
      $display("BENCH FAIL macro rule: %s (time %0t ps)", violation, $time);
      $finish;
    end
  end

  final begin
    if (violation != "") begin
      if (!reported) begin
        $display("BENCH FAIL macro rule: %s (time %0t ps)", violation, $time);
      end
    end else if (queue_files != 2 || bank_macros != 8 || read_gates != 4) begin
      $display("BENCH FAIL macro rules found %0d register files, %0d bank macros and %0d read gates, expected 2, 8 and 4",
               queue_files, bank_macros, read_gates);
    end else if (queue_reads == 0 || queue_writes == 0 || gate_loads == 0) begin
      $display("BENCH FAIL macro rules judged no copy-queue access or no read-data load");
    end else if (queue_held[0] != 0 || queue_held[1] != 0) begin
      $display("BENCH FAIL copy queue still holds %0d and %0d descriptors at the end", queue_held[0], queue_held[1]);
    end else if (merged_zero < merge_goal) begin
      $display("BENCH FAIL %0d head-cell counts taken to 0 by a drop and a decrement together, expected at least %0d",
               merged_zero, merge_goal);
    end else begin
      $display("macro rules: %0d copy-queue reads and %0d writes, %0d read-data loads in %0d bank cycles, %0d merged decrements to 0",
               queue_reads, queue_writes, gate_loads, gate_edges, merged_zero);
    end
  end

endmodule

// Bind the monitors
bind falcon_rpl_tb rpl_macro_rule_report u_macro_rule_report (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n)
);

bind rpl_cell_alloc rpl_count_merge_monitor u_merge_check (
  .clock     (clk),
  .drop_same (drop_same),
  .dec_zero  (dec_zero)
);

bind fakeregfile_128x64 rpl_queue_file_monitor u_rule_check (
  .clock         (rclk),
  .read          (ren_in),
  .read_address  (raddr_in),
  .write         (wen_in),
  .write_address (waddr_in)
);

bind fakeram_256x128 rpl_bank_macro_monitor u_rule_check (
  .clock  (clk),
  .enable (ce_in),
  .write  (we_in)
);

bind ICGx1_ASAP7_75t_R rpl_read_gate_monitor u_rule_check (
  .clock       (CLK),
  .test_enable (SE),
  .gated_clock (GCLK)
);
