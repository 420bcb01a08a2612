// Copy scheduler

module rpl_scheduler #(
  parameter int WINDOW_BYTES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pop_valid,
  input  logic [127:0] pop_data,
  output logic         pop_ready,

  output logic [2:0]   rq_valid,
  output logic [5:0]   rq_bank,
  output logic [23:0]  rq_cell,
  output logic [2:0]   rq_repeat,
  output logic         st_valid,
  output logic         st_first,
  output logic         st_last,
  output logic [5:0]   st_p,
  output logic [4:0]   st_a,
  output logic [5:0]   st_q,
  output logic [5:0]   st_c,
  output logic [2:0]   st_port,

  output logic         sl_valid,
  output logic [7:0]   sl_cell,
  input  logic         sl_rdata_valid,
  input  logic [31:0]  sl_rdata,

  output logic         wl_valid,
  output logic [7:0]   wl_cell,
  input  logic         wl_ready,
  input  logic         wl_rdata_valid,
  input  logic [31:0]  wl_rdata,

  output logic         dec_valid,
  output logic [7:0]   dec_cell,
  input  logic         dec_zero,

  output logic [3:0]   free_valid,
  output logic [31:0]  free_cell,

  input  logic         credit_return
);

  localparam int SLOTS = WINDOW_BYTES / 32;
  localparam logic [3:0] CREDITS = 4'd12;

  // Descriptor after the first decode stage
  typedef struct packed {
    logic [7:0] head;
    logic [7:0] cell1;
    logic [7:0] cell2;
    logic [1:0] start_bank;
    logic [2:0] port;
    logic       two_up;
    logic       three;
    logic       long_chain;
    logic       strip;
    logic [6:0] offset;
    logic [7:0] strip_end;
    logic       one_beat;
    logic [8:0] beat_before_last;
    logic [5:0] last_count;
    logic       end_at_a;
    logic       end_at_a1;
    logic       end_at_a2;
    logic [5:0] piece1_to_end;
    logic [5:0] pieces_to_beat;
    logic [5:0] pieces_to_end;
    logic       last_splits;
    logic [6:0] link_reads;
  } decoded_t;

  // Copy ready to start, with its first step resolved
  typedef struct packed {
    logic [7:0]  head;
    logic [7:0]  cell1;
    logic [7:0]  cell2;
    logic [1:0]  start_bank;
    logic [2:0]  port;
    logic        two_up;
    logic        three;
    logic        long_chain;
    logic [6:0]  link_reads;
    logic        first_pre;
    logic        first_strip;
    logic        first_later;
    logic        first_last;
    logic        first_writes_two;
    logic        first_completes_two;
    logic [1:0]  pre_last_beat;
    logic [2:0]  strip_lanes;
    logic [5:0]  strip_bank;
    logic        strip_upper_cell1;
    logic        strip_middle_cell1;
    logic [4:0]  strip_p;
    logic [4:0]  strip_a;
    logic [5:0]  strip_q;
    logic [5:0]  strip_c;
    logic        strip_last;
    logic        strip_writes_two;
    logic        strip_completes_two;
    logic [2:0]  later_beat;
    logic [1:0]  later_bank;
    logic        later_one_step;
    logic        later_writes_two;
    logic        later_last_completes_two;
    logic [8:0]  beat_before_last;
    logic [5:0]  last_count;
  } copy_t;

  // Decode a popped descriptor
  // The strip step's byte counts are computed here for both cases of where the
  // copy ends, so that the second stage only selects.
  function automatic decoded_t decode(input logic [127:0] descriptor);
    decoded_t    result;
    logic [13:0] out_length;
    logic [6:0]  span;
    logic [7:0]  cells;
    logic [13:0] source_end;
    logic [13:0] end_byte;
    logic [13:0] end_byte_before;
    logic [4:0]  kept;
    logic [2:0]  strip_beat;
    logic [4:0]  strip_byte;
    logic [5:0]  spill_end;
    logic [6:0]  last_cell;
    logic [8:0]  last_beat;

    out_length = descriptor[53:40];
    span = descriptor[67:61];
    cells = descriptor[78:71];
    source_end = descriptor[93:80];
    end_byte = source_end - 14'd1;
    end_byte_before = source_end - 14'd33;

    result.head = descriptor[7:0];
    result.cell1 = descriptor[15:8];
    result.cell2 = descriptor[23:16];
    result.start_bank = descriptor[25:24];
    result.port = descriptor[70:68];
    result.two_up = cells[7:1] != 7'd0;
    result.three = cells == 8'd3;
    result.long_chain = cells[7:2] != 6'd0;
    result.offset = descriptor[60:54];
    result.strip = span != 7'd0 && out_length > {7'd0, result.offset};
    result.strip_end = {1'b0, result.offset} + {1'b0, span};
    last_beat = end_byte[13:5];
    result.one_beat = last_beat == 9'd0;
    result.beat_before_last = end_byte_before[13:5];
    result.last_count = {1'b0, end_byte[4:0]} + 6'd1;

    kept = result.offset[4:0];
    strip_beat = result.strip_end[7:5];
    strip_byte = result.strip_end[4:0];
    result.end_at_a = last_beat == {6'd0, strip_beat};
    result.end_at_a1 = last_beat == 9'(strip_beat) + 9'd1;
    result.end_at_a2 = last_beat == 9'(strip_beat) + 9'd2;

    // Count piece 1 to its beat end or the copy end
    result.piece1_to_end = result.last_count - {1'b0, strip_byte};
    result.pieces_to_beat = {1'b0, kept} + 6'd32 - {1'b0, strip_byte};
    result.pieces_to_end = {1'b0, kept} + result.last_count - {1'b0, strip_byte};

    // Check whether the last beat overflows the open slot
    spill_end = {1'b0, result.pieces_to_beat[4:0]} + {1'b0, end_byte[4:0]};
    result.last_splits = spill_end[5];

    // Count link reads for cells 3 and up
    last_cell = last_beat[8:2];
    result.link_reads = last_cell > 7'd2 ? last_cell - 7'd2 : 7'd0;
    return result;
  endfunction

  // Resolve the steps of a decoded copy
  function automatic copy_t prepare(input decoded_t entry);
    copy_t      result;
    logic [1:0] pre_beats;
    logic [2:0] strip_beat;
    logic       piece2_used;
    logic [4:0] spill;

    pre_beats = entry.offset[6:5];
    strip_beat = entry.strip_end[7:5];

    // Cut the strip step pieces at the copy end
    piece2_used = !entry.end_at_a && !entry.pieces_to_beat[5];
    result.strip_lanes = {piece2_used, 1'b1, entry.offset[4:0] != 5'd0};
    result.strip_bank = {entry.start_bank + strip_beat[1:0] + 2'd1,
                         entry.start_bank + strip_beat[1:0],
                         entry.start_bank + pre_beats};
    result.strip_upper_cell1 = strip_beat >= 3'd3;
    result.strip_middle_cell1 = strip_beat >= 3'd4;
    result.strip_p = entry.offset[4:0];
    result.strip_a = entry.strip_end[4:0];
    result.strip_q = entry.end_at_a ? entry.piece1_to_end : 6'd32 - {1'b0, entry.strip_end[4:0]};
    result.strip_c = !piece2_used ? 6'd0 : entry.end_at_a1 ? entry.last_count : 6'd32;
    result.strip_last = entry.end_at_a || (piece2_used && entry.end_at_a1);

    // Count slots the strip step writes
    if (entry.end_at_a) begin
      result.strip_writes_two = entry.pieces_to_end[5] && entry.pieces_to_end[4:0] != 5'd0;
    end else if (!piece2_used) begin
      result.strip_writes_two = entry.pieces_to_beat[4:0] != 5'd0;
    end else begin
      result.strip_writes_two = !entry.end_at_a1 || entry.last_splits;
    end
    result.strip_completes_two = result.strip_last && result.strip_writes_two;

    // Start the later beats after the strip
    spill = entry.strip ? entry.pieces_to_beat[4:0] : 5'd0;
    result.later_writes_two = spill != 5'd0;
    result.later_last_completes_two = entry.strip && entry.last_splits;
    if (entry.strip) begin
      result.later_beat = piece2_used ? strip_beat + 3'd2 : strip_beat + 3'd1;
      result.later_one_step = piece2_used ? entry.end_at_a2 : entry.end_at_a1;
    end else begin
      result.later_beat = 3'd0;
      result.later_one_step = entry.one_beat;
    end
    result.later_bank = entry.start_bank + result.later_beat[1:0];
    result.beat_before_last = entry.beat_before_last;
    result.last_count = entry.last_count;

    // Select the first step
    result.first_later = !entry.strip;
    result.first_pre = entry.strip && pre_beats != 2'd0;
    result.first_strip = entry.strip && pre_beats == 2'd0;
    result.pre_last_beat = pre_beats - 2'd1;
    if (result.first_later) begin
      result.first_last = result.later_one_step;
      result.first_writes_two = result.later_one_step ? result.later_last_completes_two
                                                      : result.later_writes_two;
      result.first_completes_two = result.later_one_step && result.later_last_completes_two;
    end else if (result.first_strip) begin
      result.first_last = result.strip_last;
      result.first_writes_two = result.strip_writes_two;
      result.first_completes_two = result.strip_completes_two;
    end else begin
      result.first_last = 1'b0;
      result.first_writes_two = 1'b0;
      result.first_completes_two = 1'b0;
    end

    result.head = entry.head;
    result.cell1 = entry.cell1;
    result.cell2 = entry.cell2;
    result.start_bank = entry.start_bank;
    result.port = entry.port;
    result.two_up = entry.two_up;
    result.three = entry.three;
    result.long_chain = entry.long_chain;
    result.link_reads = entry.link_reads;
    return result;
  endfunction

  // Stage handshakes
  logic       issue;
  logic       copy_done;
  logic       active_valid;
  logic       active_open;
  logic       next_valid;
  logic       next_free;
  logic       next_load;
  logic       active_load;
  logic       finish_valid;

  // Decode into prefetch entries, head first
  // Every descriptor here has N > 0, because the writer takes a copy with N = 0
  // itself and never pushes it.
  decoded_t    incoming;
  decoded_t    entry0;
  logic [93:0] entry1;
  logic [1:0]  entry_count;
  logic        pop_take;

  assign incoming = decode(pop_data);
  assign pop_take = pop_valid && pop_ready;

  assign next_free = !next_valid || active_open;
  assign next_load = next_free && entry_count != 2'd0;

  // Shift the prefetch entries
  logic [1:0] entry_remain;
  logic [1:0] entry_count_next;
  logic       load0;
  logic       load1;
  logic       gclk_entry0;
  logic       gclk_entry1;

  assign entry_remain = entry_count - 2'(next_load);
  assign entry_count_next = entry_remain + 2'(pop_take);
  assign load0 = entry_remain == 2'd0 ? pop_take : next_load;
  assign load1 = entry_remain == 2'd1 && pop_take;

  rpl_clock_gate u_gate_entry0 (
    .clk     (clk),
    .en      (load0),
    .scan_en (scan_en),
    .gclk    (gclk_entry0)
  );

  rpl_clock_gate u_gate_entry1 (
    .clk     (clk),
    .en      (load1),
    .scan_en (scan_en),
    .gclk    (gclk_entry1)
  );

  // Hold the second entry undecoded and decode it again on its way to the first
  // Each path has its own decoder, so the select stays behind the decode.
  always_ff @(posedge gclk_entry0) begin
    entry0 <= entry_remain == 2'd0 ? incoming : decode({34'd0, entry1});
  end

  always_ff @(posedge gclk_entry1) begin
    entry1 <= pop_data[93:0];
  end

  // Pop while the entries have room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      pop_ready <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      pop_ready <= entry_count_next != 2'd2;
    end
  end

  // Load the next copy
  copy_t next;
  logic  gclk_next;

  rpl_clock_gate u_gate_next (
    .clk     (clk),
    .en      (next_load),
    .scan_en (scan_en),
    .gclk    (gclk_next)
  );

  always_ff @(posedge gclk_next) begin
    next <= prepare(entry0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_load || (next_valid && !active_open);
    end
  end

  // Load the active copy
  copy_t active;
  logic  gclk_active;

  assign active_open = !active_valid || copy_done;
  assign active_load = active_open && next_valid;

  rpl_clock_gate u_gate_active (
    .clk     (clk),
    .en      (active_load),
    .scan_en (scan_en),
    .gclk    (gclk_active)
  );

  // Resolve the strip step's upper two lane cells as the copy becomes active
  // Lane 0 of a strip step always reads the head cell.
  logic [15:0] active_strip_cell;

  always_ff @(posedge gclk_active) begin
    active <= next;
    active_strip_cell <= {next.strip_upper_cell1 ? next.cell1 : next.head,
                          next.strip_middle_cell1 ? next.cell1 : next.head};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else begin
      active_valid <= active_load || (active_valid && !copy_done);
    end
  end

  // Pending step state
  logic       phase_pre;
  logic       phase_strip;
  logic       phase_later;
  logic       pending_first;
  logic       pending_last;
  logic       pending_writes_two;
  logic       pending_completes_two;
  logic [8:0] run_beat;
  logic [1:0] run_bank;
  logic [1:0] run_index;
  logic [7:0] run_cell;
  logic       run_cell_valid;

  // Chain cells 3 and up
  logic [7:0] chain0;
  logic [7:0] chain1;
  logic [1:0] chain_count;
  logic [7:0] chain_tail;
  logic [6:0] reads_left;
  logic       read_in_flight;
  logic       chain_pop;
  logic       cell_change;
  logic       refill;

  // Decide the issue of the pending step
  logic [3:0] credits;
  logic [2:0] window_count;
  logic [2:0] window_after_output;
  logic       window_ok;
  logic       credit_ok;

  assign window_after_output = window_count - 3'(window_count != 3'd0);
  assign window_ok = window_after_output + (pending_writes_two ? 3'd2 : 3'd1) <= 3'(SLOTS);
  assign credit_ok = pending_completes_two ? credits[3:1] != 3'd0 : credits != 4'd0;
  assign issue = active_valid && run_cell_valid && window_ok && credit_ok;
  assign copy_done = issue && pending_last;

  // Track credits and the window slot count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      window_count <= 3'd0;
    end else begin
      credits <= credits - (issue ? (pending_completes_two ? 4'd2 : 4'd1) : 4'd0) + 4'(credit_return);
      window_count <= window_after_output + (issue ? (pending_completes_two ? 3'd2 : 3'd1) : 3'd0);
    end
  end

  // Step through the phases of the active copy
  logic last_next;

  assign cell_change = issue && phase_later && run_beat[1:0] == 2'd3;
  assign last_next = run_beat == active.beat_before_last;
  assign refill = !run_cell_valid && chain_count != 2'd0 && !active_load;
  assign chain_pop = (cell_change && run_index[1] && chain_count != 2'd0) || refill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_pre <= 1'b0;
      phase_strip <= 1'b0;
      phase_later <= 1'b0;
      pending_first <= 1'b0;
      pending_last <= 1'b0;
      pending_writes_two <= 1'b0;
      pending_completes_two <= 1'b0;
      run_cell_valid <= 1'b0;
    end else if (active_load) begin
      phase_pre <= next.first_pre;
      phase_strip <= next.first_strip;
      phase_later <= next.first_later;
      pending_first <= 1'b1;
      pending_last <= next.first_last;
      pending_writes_two <= next.first_writes_two;
      pending_completes_two <= next.first_completes_two;
      run_cell_valid <= 1'b1;
    end else if (issue) begin
      pending_first <= 1'b0;
      if (phase_pre) begin
        if (run_beat[1:0] == active.pre_last_beat) begin
          phase_pre <= 1'b0;
          phase_strip <= 1'b1;
          pending_last <= active.strip_last;
          pending_writes_two <= active.strip_writes_two;
          pending_completes_two <= active.strip_completes_two;
        end
      end else if (phase_strip) begin
        phase_strip <= 1'b0;
        phase_later <= 1'b1;
        pending_last <= active.later_one_step;
        pending_writes_two <= active.later_one_step ? active.later_last_completes_two
                                                    : active.later_writes_two;
        pending_completes_two <= active.later_one_step && active.later_last_completes_two;
      end else begin
        pending_last <= last_next;
        pending_writes_two <= last_next ? active.later_last_completes_two : active.later_writes_two;
        pending_completes_two <= last_next && active.later_last_completes_two;
        if (cell_change && run_index[1]) begin
          run_cell_valid <= chain_count != 2'd0;
        end
      end
    end else if (refill) begin
      run_cell_valid <= 1'b1;
    end
  end

  // Advance beat, bank and cell
  always_ff @(posedge clk) begin
    if (active_load) begin
      run_beat <= 9'd0;
      run_bank <= next.start_bank;
      run_index <= 2'd0;
      run_cell <= next.head;
    end else if (issue && phase_strip) begin
      run_beat <= {6'd0, active.later_beat};
      run_bank <= active.later_bank;
      run_index <= {1'b0, active.later_beat[2]};
      run_cell <= active.later_beat[2] ? active.cell1 : active.head;
    end else if (issue) begin
      run_beat <= run_beat + 9'd1;
      run_bank <= run_bank + 2'd1;
      if (cell_change) begin
        run_index <= run_index + 2'(run_index != 2'd3);
        case (run_index)
          2'd0: run_cell <= active.cell1;
          2'd1: run_cell <= active.cell2;
          default: run_cell <= chain0;
        endcase
      end
    end else if (refill) begin
      run_cell <= chain0;
    end
  end

  // Read links ahead of the step that needs them
  // A read is issued only while the chain buffer has room for its data, and only
  // for a cell the copy reaches, so no read is left in flight at the end of a copy.
  logic       read_waiting;
  logic       read_room;
  logic       read_more;
  logic [7:0] tail_now;

  assign tail_now = sl_rdata_valid ? sl_rdata[7:0] : chain_tail;
  assign read_waiting = read_in_flight && !sl_rdata_valid;
  assign read_room = 2'(chain_count) + 2'(sl_rdata_valid) <= 2'd1;
  assign read_more = active_valid && reads_left != 7'd0 && !read_waiting && read_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_valid <= 1'b0;
      read_in_flight <= 1'b0;
      reads_left <= 7'd0;
    end else if (active_load) begin
      sl_valid <= next.link_reads != 7'd0;
      read_in_flight <= next.link_reads != 7'd0;
      reads_left <= next.link_reads - 7'(next.link_reads != 7'd0);
    end else begin
      sl_valid <= read_more;
      read_in_flight <= read_more || read_waiting;
      reads_left <= reads_left - 7'(read_more);
    end
  end

  always_ff @(posedge clk) begin
    if (active_load) begin
      sl_cell <= next.cell2;
    end else if (read_more) begin
      sl_cell <= tail_now;
    end
    if (sl_rdata_valid) begin
      chain_tail <= sl_rdata[7:0];
    end
  end

  // Buffer the arriving chain cells
  logic [1:0] chain_remain;

  assign chain_remain = chain_count - 2'(chain_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_count <= 2'd0;
    end else if (active_load) begin
      chain_count <= 2'd0;
    end else begin
      chain_count <= chain_remain + 2'(sl_rdata_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (chain_pop) begin
      chain0 <= chain_remain == 2'd0 ? sl_rdata[7:0] : chain1;
    end else if (chain_count == 2'd0) begin
      chain0 <= sl_rdata[7:0];
    end
    if (sl_rdata_valid) begin
      chain1 <= sl_rdata[7:0];
    end
  end

  // Register the step and its read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 3'd0;
      st_valid <= 1'b0;
    end else begin
      rq_valid <= !issue ? 3'd0 : phase_strip ? active.strip_lanes : 3'b010;
      st_valid <= issue;
    end
  end

  // Find each lane's next bank and cell
  logic [5:0]  next_bank;
  logic [23:0] next_cell;
  logic [2:0]  next_repeat;

  assign next_bank = phase_strip ? active.strip_bank
                                 : {active.strip_bank[5:4], run_bank, active.strip_bank[1:0]};
  assign next_cell = phase_strip ? {active_strip_cell, active.head}
                                 : {active_strip_cell[15:8], run_cell, active.head};

  // Flag a lane that names a beat read by any lane in the cycle before
  // The cell buffer serves such a read from its held read data. A cell read in
  // consecutive cycles belongs to one packet throughout, so it cannot have been
  // written in between.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      next_repeat[lane] = 1'b0;
      for (int last = 0; last < 3; last++) begin
        if (rq_valid[last]
            && next_bank[2*lane +: 2] == rq_bank[2*last +: 2]
            && next_cell[8*lane +: 8] == rq_cell[8*last +: 8]) begin
          next_repeat[lane] = 1'b1;
        end
      end
    end
  end

  // The step fields load every cycle, without the issue as an enable, because the
  // pending step changes only when one issues and the issue has a large fanout.
  always_ff @(posedge clk) begin
    rq_bank <= next_bank;
    rq_cell <= next_cell;
    rq_repeat <= next_repeat;
    st_first <= pending_first;
    st_last <= pending_last;
    st_p <= phase_strip ? {1'b0, active.strip_p} : 6'd0;
    st_a <= phase_strip ? active.strip_a : 5'd0;
    st_q <= phase_strip ? active.strip_q : pending_last ? active.last_count : 6'd32;
    st_c <= phase_strip ? active.strip_c : 6'd0;
    st_port <= active.port;
  end

  // Register the finished copy's cells for the decrement
  // The cells load in every cycle, so finish_valid selects no cell ahead of the
  // 256 reference counts of the allocator (sign-off of r13: finish_valid to a
  // reference count, -16.05 ps at SS).
  logic [7:0] finish_head;
  logic [7:0] finish_cell1;
  logic [7:0] finish_cell2;
  logic       finish_two_up;
  logic       finish_three;
  logic       finish_long_chain;

  always_ff @(posedge clk) begin
    finish_head <= active.head;
    finish_cell1 <= active.cell1;
    finish_cell2 <= active.cell2;
    finish_two_up <= active.two_up;
    finish_three <= active.three;
    finish_long_chain <= active.long_chain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= copy_done;
    end
  end

  assign dec_valid = finish_valid;
  assign dec_cell = finish_head;

  // Free the cells that the descriptor names
  // Cell 1 needs no link read, because cell 2 is known. Cell 2 of a longer chain
  // goes to a walker, which frees it when its link read is granted.
  logic       release_zero;
  logic [2:0] named_free;
  logic [7:0] named_head;
  logic [7:0] named_cell1;
  logic [7:0] named_cell2;
  logic       push_valid;

  assign release_zero = finish_valid && dec_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      named_free <= 3'd0;
      push_valid <= 1'b0;
    end else begin
      named_free <= {release_zero && finish_three, release_zero && finish_two_up, release_zero};
      push_valid <= release_zero && finish_long_chain;
    end
  end

  always_ff @(posedge clk) begin
    named_head <= finish_head;
    named_cell1 <= finish_cell1;
    named_cell2 <= finish_cell2;
  end

  // Mark chain tails that wait for a walker
  // A tail is marked by its first cell, which it holds until walked, so no two
  // marks share a bit and the map never fills. Copies therefore never wait for
  // a release, however fast their chains end.
  localparam int WALKERS = 8;
  localparam int WALKER_BITS = $clog2(WALKERS);

  logic [255:0] tail_map;
  logic [15:0]  tail_group_any;
  logic [15:0]  tail_group_first;
  logic [255:0] tail_found_onehot;
  logic [7:0]   tail_found_cell;
  logic         tail_found_valid;
  logic         tail_valid;
  logic [7:0]   tail_cell;
  logic         tail_take;
  logic         tail_refill;

  always_comb begin
    logic [3:0] group_low [16];
    logic       seen;
    for (int g = 0; g < 16; g++) begin
      tail_group_any[g] = |tail_map[g*16 +: 16];
      group_low[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (tail_map[g*16 + i]) begin
          group_low[g] = 4'(i);
        end
      end
    end
    seen = 1'b0;
    tail_found_cell = 8'd0;
    for (int g = 0; g < 16; g++) begin
      tail_group_first[g] = tail_group_any[g] && !seen;
      if (tail_group_first[g]) begin
        tail_found_cell = {4'(g), group_low[g]};
      end
      seen = seen || tail_group_any[g];
    end
    tail_found_valid = seen;
    for (int i = 0; i < 256; i++) begin
      tail_found_onehot[i] = tail_found_valid && tail_found_cell == 8'(i);
    end
  end

  // Hold the lowest marked tail for the next idle walker
  assign tail_refill = (!tail_valid || tail_take) && tail_found_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_map <= '0;
      tail_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (tail_refill && tail_found_onehot[i]) begin
          tail_map[i] <= 1'b0;
        end else if (push_valid && named_cell2 == 8'(i)) begin
          tail_map[i] <= 1'b1;
        end
      end
      tail_valid <= tail_refill || (tail_valid && !tail_take);
    end
  end

  always_ff @(posedge clk) begin
    if (tail_refill) begin
      tail_cell <= tail_found_cell;
    end
  end

  // Walk chain tails of four or more cells
  // A walker frees its cell when the link read of that cell is granted, because a
  // freed cell can be taken again and its link word rewritten at once. The walk
  // ends at the word whose last-cell bit is set, so the last cell is read as well.
  // An arriving cell number goes straight to the read request when that is free,
  // so one chain takes three cycles a cell. The other walkers fill the cycles in
  // between, so a short tail does not wait behind a long chain.
  logic [WALKERS-1:0]     walker_busy;
  logic [WALKERS-1:0]     walker_want;
  logic [7:0]             walker_cell [WALKERS];
  logic [WALKERS-1:0]     walker_start;
  logic [WALKERS-1:0]     walker_pick;
  logic [WALKER_BITS-1:0] pick_index;
  logic                   walk_load;
  logic                   walk_free;
  logic                   walk_arrive;
  logic                   walk_follow;
  logic [WALKER_BITS-1:0] wl_slot;
  logic [WALKER_BITS-1:0] read_slot [2];

  // Find the lowest idle walker and the lowest one waiting to read
  always_comb begin
    logic idle_seen;
    logic want_seen;
    idle_seen = 1'b0;
    want_seen = 1'b0;
    pick_index = '0;
    for (int i = 0; i < WALKERS; i++) begin
      walker_start[i] = !walker_busy[i] && !idle_seen;
      walker_pick[i] = walker_want[i] && !want_seen;
      if (walker_pick[i]) begin
        pick_index = WALKER_BITS'(i);
      end
      idle_seen = idle_seen || !walker_busy[i];
      want_seen = want_seen || walker_want[i];
    end
  end

  assign tail_take = tail_valid && walker_busy != '1;
  assign walk_free = !wl_valid || wl_ready;
  assign walk_arrive = wl_rdata_valid && !wl_rdata[16];
  assign walk_follow = walk_free && walk_arrive;
  assign walk_load = walk_free && !walk_arrive && walker_want != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_busy <= '0;
      walker_want <= '0;
    end else begin
      for (int i = 0; i < WALKERS; i++) begin
        if (tail_take && walker_start[i]) begin
          walker_busy[i] <= 1'b1;
          walker_want[i] <= 1'b1;
        end else if (wl_rdata_valid && read_slot[1] == WALKER_BITS'(i)) begin
          walker_busy[i] <= walk_arrive;
          walker_want[i] <= walk_arrive && !walk_free;
        end else if (walk_load && walker_pick[i]) begin
          walker_want[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALKERS; i++) begin
      if (tail_take && walker_start[i]) begin
        walker_cell[i] <= tail_cell;
      end else if (wl_rdata_valid && read_slot[1] == WALKER_BITS'(i)) begin
        walker_cell[i] <= wl_rdata[7:0];
      end
    end
  end

  // Hold the link read until it is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wl_valid <= 1'b0;
    end else begin
      wl_valid <= walk_follow || walk_load || (wl_valid && !wl_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_follow) begin
      wl_cell <= wl_rdata[7:0];
      wl_slot <= read_slot[1];
    end else if (walk_load) begin
      wl_cell <= walker_cell[pick_index];
      wl_slot <= pick_index;
    end
  end

  // Carry the walker of a granted read to its data
  always_ff @(posedge clk) begin
    read_slot[0] <= wl_slot;
    read_slot[1] <= read_slot[0];
  end

  // Free the walked cells
  logic       grant_free;
  logic [7:0] grant_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_free <= 1'b0;
    end else begin
      grant_free <= wl_ready;
    end
  end

  always_ff @(posedge clk) begin
    grant_cell <= wl_cell;
  end

  assign free_valid = {grant_free, named_free};
  assign free_cell = {grant_cell, named_cell2, named_cell1, named_head};

endmodule
