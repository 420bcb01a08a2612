// Source window realigner

module rpl_realigner #(
  parameter int WINDOW_BYTES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [767:0] lane_data,
  input  logic         ln_valid,
  input  logic         ln_first,
  input  logic         ln_last,
  input  logic [5:0]   ln_p,
  input  logic [4:0]   ln_a,
  input  logic [5:0]   ln_q,
  input  logic [5:0]   ln_c,
  input  logic [2:0]   ln_port,

  output logic         bt_valid,
  output logic [255:0] bt_data,
  output logic [5:0]   bt_bytes,
  output logic         bt_last,
  output logic [2:0]   bt_port
);

  localparam int SLOTS = WINDOW_BYTES / 32;

  // Stop elaboration on a window other than 64 or 96 bytes
  // A window of one slot hangs on a strip step, and other values are either
  // outside the accepted range or not whole slots.
  if (WINDOW_BYTES != 64 && WINDOW_BYTES != 96) begin : g_window_check
    $fatal(1, "WINDOW_BYTES is %0d, but the realigner supports only 64 or 96", WINDOW_BYTES);
  end

  // Mark the bytes below a count
  function automatic logic [31:0] thermometer(input logic [4:0] count);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = 5'(j) < count;
    end
    return result;
  endfunction

  // Rotate a beat toward higher bytes
  function automatic logic [255:0] rotate_up(input logic [255:0] beat, input logic [4:0] amount);
    logic [255:0] result;
    result = beat;
    for (int k = 0; k < 5; k++) begin
      if (amount[k]) begin
        result = (result << (8 << k)) | (result >> (256 - (8 << k)));
      end
    end
    return result;
  endfunction

  logic [SLOTS-1:0] wp_slot;
  logic [SLOTS-1:0] wp_up_slot;
  logic [4:0]       wp_offset;
  logic [SLOTS-1:0] rp_slot;
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_last;
  logic [5:0]       slot_bytes [SLOTS];
  logic [2:0]       slot_port [SLOTS];
  logic [255:0]     slot_data [SLOTS];

  // Resolve the write position, aligned at a new copy
  logic [SLOTS-1:0] start_slot;
  logic [4:0]       start_offset;

  assign start_slot = ln_first ? wp_up_slot : wp_slot;
  assign start_offset = ln_first ? 5'd0 : wp_offset;

  // Find piece boundaries counted from the start slot
  logic [6:0] bound0;
  logic [6:0] bound1;
  logic [6:0] bound2;
  logic [6:0] bound3;

  assign bound0 = {2'b00, start_offset};
  assign bound1 = bound0 + {1'b0, ln_p};
  assign bound2 = bound1 + {1'b0, ln_q};
  assign bound3 = bound2 + {1'b0, ln_c};

  // Find the shared rotation of lanes 1 and 2
  logic [4:0] rotation_next;

  assign rotation_next = bound1[4:0] - ln_a;

  // Build byte masks by slot distance from the start slot
  logic [31:0] below0;
  logic [31:0] below1;
  logic [31:0] below2;
  logic [31:0] below3;
  logic [31:0] piece0_rel [SLOTS];
  logic [31:0] piece1_rel [SLOTS];
  logic [31:0] piece2_rel [SLOTS];
  logic [SLOTS-1:0] touched_rel;
  logic [SLOTS-1:0] filled_rel;
  logic [SLOTS-1:0] ending_rel;

  assign below0 = thermometer(bound0[4:0]);
  assign below1 = thermometer(bound1[4:0]);
  assign below2 = thermometer(bound2[4:0]);
  assign below3 = thermometer(bound3[4:0]);

  for (genvar r = 0; r < SLOTS; r++) begin : g_rel
    logic [31:0] mask1;
    logic [31:0] mask2;
    logic [31:0] mask3;

    assign mask1 = (bound1[6:5] > 2'(r)) ? '1 : (bound1[6:5] == 2'(r)) ? below1 : '0;
    assign mask2 = (bound2[6:5] > 2'(r)) ? '1 : (bound2[6:5] == 2'(r)) ? below2 : '0;
    assign mask3 = (bound3[6:5] > 2'(r)) ? '1 : (bound3[6:5] == 2'(r)) ? below3 : '0;

    // Piece 0 is slot-aligned, so it only lands in the start slot
    if (r == 0) begin : g_start
      assign piece0_rel[r] = mask1 & ~below0;
    end else begin : g_later
      assign piece0_rel[r] = '0;
    end
    assign piece1_rel[r] = mask2 & ~mask1;
    assign piece2_rel[r] = mask3 & ~mask2;

    assign touched_rel[r] = (bound3 > 7'(32 * r)) & (bound3 > bound0);
    assign filled_rel[r] = bound3 >= 7'(32 * (r + 1));
    assign ending_rel[r] = ln_last & touched_rel[r] & (bound3 <= 7'(32 * (r + 1)));
  end

  // Map slot distance to window slots
  logic [31:0]      write0_next [SLOTS];
  logic [31:0]      write1_next [SLOTS];
  logic [31:0]      write2_next [SLOTS];
  logic [SLOTS-1:0] slot_write_next;
  logic [SLOTS-1:0] slot_done_next;
  logic [SLOTS-1:0] slot_ending_next;
  logic [SLOTS-1:0] slot_filled;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write0_next[s] = '0;
      write1_next[s] = '0;
      write2_next[s] = '0;
      slot_write_next[s] = 1'b0;
      slot_done_next[s] = 1'b0;
      slot_ending_next[s] = 1'b0;
      slot_filled[s] = 1'b0;
      for (int r = 0; r < SLOTS; r++) begin
        if (start_slot[(s - r + SLOTS) % SLOTS]) begin
          write0_next[s] = piece0_rel[r];
          write1_next[s] = piece1_rel[r];
          write2_next[s] = piece2_rel[r];
          slot_write_next[s] = ln_valid & touched_rel[r];
          slot_done_next[s] = ln_valid & (filled_rel[r] | (ln_last & touched_rel[r]));
          slot_ending_next[s] = ending_rel[r];
          slot_filled[s] = filled_rel[r];
        end
      end
    end
  end

  // Advance the write position
  logic [1:0]       advance;
  logic [SLOTS-1:0] start_plus1;
  logic [SLOTS-1:0] start_plus2;
  logic [SLOTS-1:0] start_plus3;
  logic [SLOTS-1:0] end_slot;
  logic [SLOTS-1:0] end_plus1;

  assign advance = bound3[6:5];
  assign start_plus1 = {start_slot[SLOTS-2:0], start_slot[SLOTS-1]};
  assign start_plus2 = {start_plus1[SLOTS-2:0], start_plus1[SLOTS-1]};
  assign start_plus3 = {start_plus2[SLOTS-2:0], start_plus2[SLOTS-1]};
  assign end_slot = (advance == 2'd0) ? start_slot :
                    (advance == 2'd1) ? start_plus1 :
                    (advance == 2'd2) ? start_plus2 : start_plus3;
  assign end_plus1 = {end_slot[SLOTS-2:0], end_slot[SLOTS-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp_slot <= SLOTS'(1);
      wp_up_slot <= SLOTS'(1);
      wp_offset <= 5'd0;
    end else if (ln_valid) begin
      wp_slot <= end_slot;
      wp_up_slot <= (bound3[4:0] != 5'd0) ? end_plus1 : end_slot;
      wp_offset <= bound3[4:0];
    end
  end

  // Register the write control for the window stage
  // Every write control is registered a cycle ahead of the lane data, because
  // the slot clock gates are clocked early and need their enables from flops.
  logic [31:0]      write0 [SLOTS];
  logic [31:0]      write1 [SLOTS];
  logic [31:0]      write2 [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_ending;
  logic [5:0]       done_bytes [SLOTS];
  logic [2:0]       done_port;
  logic [4:0]       rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_done <= '0;
    end else begin
      slot_write <= slot_write_next;
      slot_done <= slot_done_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      write0[s] <= write0_next[s];
      write1[s] <= write1_next[s];
      write2[s] <= write2_next[s];
      done_bytes[s] <= slot_filled[s] ? 6'd32 : {1'b0, bound3[4:0]};
    end
    slot_ending <= slot_ending_next;
    done_port <= ln_port;
    rotation <= rotation_next;
  end

  // Rotate lanes 1 and 2 by one shared amount
  logic [255:0] rotated1;
  logic [255:0] rotated2;

  assign rotated1 = rotate_up(lane_data[511:256], rotation);
  assign rotated2 = rotate_up(lane_data[767:512], rotation);

  // Write window slots under their own clock gates
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data;

    rpl_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_write[s]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int j = 0; j < 32; j++) begin
        if (write0[s][j]) begin
          data[8*j +: 8] <= lane_data[8*j +: 8];
        end else if (write1[s][j]) begin
          data[8*j +: 8] <= rotated1[8*j +: 8];
        end else if (write2[s][j]) begin
          data[8*j +: 8] <= rotated2[8*j +: 8];
        end
      end
    end

    assign slot_data[s] = data;
  end

  // Pick the oldest complete slot
  logic             out_fire;
  logic [SLOTS-1:0] rp_next;
  logic [255:0]     out_data;
  logic [5:0]       out_bytes;
  logic             out_last;
  logic [2:0]       out_port;
  logic [31:0]      out_keep;
  logic [255:0]     out_masked;

  assign out_fire = |(rp_slot & slot_full);
  assign rp_next = {rp_slot[SLOTS-2:0], rp_slot[SLOTS-1]};

  always_comb begin
    out_data = '0;
    out_bytes = '0;
    out_last = 1'b0;
    out_port = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (rp_slot[s]) begin
        out_data = out_data | slot_data[s];
        out_bytes = out_bytes | slot_bytes[s];
        out_last = out_last | slot_last[s];
        out_port = out_port | slot_port[s];
      end
    end
  end

  // Zero the bytes past the count
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      out_keep[j] = 6'(j) < out_bytes;
      out_masked[8*j +: 8] = out_keep[j] ? out_data[8*j +: 8] : 8'd0;
    end
  end

  // Track complete slots
  // A slot can be output and refilled at the same edge, so a new completion wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_last <= '0;
      rp_slot <= SLOTS'(1);
    end else begin
      slot_full <= (slot_full & ~(rp_slot & {SLOTS{out_fire}})) | slot_done;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_done[s]) begin
          slot_last[s] <= slot_ending[s];
        end
      end
      if (out_fire) begin
        rp_slot <= rp_next;
      end
    end
  end

  // Record count and port of each completed slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_done[s]) begin
        slot_bytes[s] <= done_bytes[s];
        slot_port[s] <= done_port;
      end
    end
  end

  // Register the output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bt_valid <= 1'b0;
    end else begin
      bt_valid <= out_fire;
    end
  end

  always_ff @(posedge clk) begin
    bt_data <= out_masked;
    bt_bytes <= out_bytes;
    bt_last <= out_last;
    bt_port <= out_port;
  end

endmodule
