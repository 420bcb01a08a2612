// Cell allocator and reference counts

module rpl_cell_alloc (
  input  logic       clk,
  input  logic       rst_n,

  output logic       alloc_valid,
  output logic [7:0] alloc_cell,
  input  logic       alloc_take,

  input  logic [3:0]  free_valid,
  input  logic [31:0] free_cell,

  input  logic       rc_write,
  input  logic       rc_first,
  input  logic       rc_drop,
  input  logic [7:0] rc_cell,
  input  logic [3:0] rc_count,
  input  logic       dec_valid,
  input  logic [7:0] dec_cell,
  output logic       dec_zero,

  output logic [8:0] free_cells
);

  // Free map excludes the prefetched cells
  logic [255:0] free_map;

  // Find the lowest set bit of a 16-bit group
  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
    lowest_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_index = 4'(i);
      end
    end
  endfunction

  function automatic logic [15:0] lowest_onehot(input logic [15:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      lowest_onehot[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
  endfunction

  // Search the map in two levels
  logic [15:0]      group_any;
  logic [15:0][3:0] group_low;
  logic [15:0]      group_first;
  logic [255:0]     found_onehot;
  logic [3:0]       found_group;
  logic             found_valid;
  logic [7:0]       found_cell;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[g*16 +: 16];
      group_low[g] = lowest_index(free_map[g*16 +: 16]);
    end
    group_first = lowest_onehot(group_any);
    for (int g = 0; g < 16; g++) begin
      found_onehot[g*16 +: 16] = group_first[g] ? lowest_onehot(free_map[g*16 +: 16]) : 16'd0;
    end
    found_group = lowest_index(group_any);
    found_valid = |group_any;
    found_cell = {found_group, group_low[found_group]};
  end

  // Prefetch two cells, output from entry 0
  // The refill depends only on the entry count, so a take does not reach the
  // free map in the same cycle.
  logic [1:0] prefetch_count;
  logic [7:0] prefetch0;
  logic [7:0] prefetch1;
  logic       refill;

  assign refill = prefetch_count != 2'd2 && found_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + 2'(refill) - 2'(alloc_take);
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_count == 2'd2 && alloc_take) begin
      prefetch0 <= prefetch1;
    end else if (refill && (prefetch_count == 2'd0 || alloc_take)) begin
      prefetch0 <= found_cell;
    end
    if (refill && prefetch_count == 2'd1 && !alloc_take) begin
      prefetch1 <= found_cell;
    end
  end

  assign alloc_valid = prefetch_count != 2'd0;
  assign alloc_cell = prefetch0;

  // Decode the released cells
  logic [255:0] freed;
  logic         drop_free;
  logic [7:0]   drop_free_cell;

  always_comb begin
    freed = '0;
    for (int port = 0; port < 4; port++) begin
      for (int i = 0; i < 256; i++) begin
        if (free_valid[port] && free_cell[8*port +: 8] == 8'(i)) begin
          freed[i] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 256; i++) begin
      if (drop_free && drop_free_cell == 8'(i)) begin
        freed[i] = 1'b1;
      end
    end
  end

  // Update the free map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (refill && found_onehot[i]) begin
          free_map[i] <= 1'b0;
        end else if (freed[i]) begin
          free_map[i] <= 1'b1;
        end
      end
    end
  end

  // Count free cells, the prefetched ones included
  logic [8:0] free_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'd256;
    end else begin
      free_count <= free_count + 9'($countones(free_valid)) + 9'(drop_free) - 9'(alloc_take);
    end
  end

  assign free_cells = free_count;

  // Keep reference counts of head cells
  // The counts have no reset, because the writer sets a count before any
  // decrement of it.
  logic [255:0][3:0] ref_count;
  logic [3:0]        dec_current;
  logic [3:0]        dec_next;
  logic [3:0]        rc_current;
  logic [3:0]        rc_base;
  logic [3:0]        rc_next;
  logic              drop_merge;
  logic              drop_same;
  logic              drop_zero;

  // Merge a drop on the scheduler's head into the writer's write
  // The writer's write wins the count, so it takes both decrements, and the
  // scheduler frees the cell as it does whenever its decrement reaches 0.
  assign drop_merge = rc_drop && dec_valid && rc_cell == dec_cell;
  assign drop_same = rc_write && drop_merge;
  assign dec_current = ref_count[dec_cell];
  assign dec_next = dec_current - 4'd1;
  assign dec_zero = dec_valid && dec_current == (drop_same ? 4'd2 : 4'd1);

  // Count down from the new count or the stored one
  assign rc_current = ref_count[rc_cell];
  assign rc_base = rc_first ? rc_count : rc_current;
  assign rc_next = rc_base - 4'(rc_drop) - 4'(drop_merge);
  assign drop_zero = rc_write && rc_drop && !drop_merge && rc_base == 4'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (rc_write && rc_cell == 8'(i)) begin
        ref_count[i] <= rc_next;
      end else if (dec_valid && dec_cell == 8'(i)) begin
        ref_count[i] <= dec_next;
      end
    end
  end

  // Free the head of a dropped copy's packet
  // A copy with N = 0 has a packet of one cell, so its head is all there is
  // to free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_free <= 1'b0;
    end else begin
      drop_free <= drop_zero;
    end
  end

  always_ff @(posedge clk) begin
    drop_free_cell <= rc_cell;
  end

endmodule
