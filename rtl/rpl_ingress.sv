// Ingress writer and descriptor builder

module rpl_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [255:0]  in_data,
  input  logic          in_last,
  input  logic [5:0]    in_bytes,
  output logic          in_ready_q,

  input  logic          cl_valid,
  input  logic [2:0]    cl_port,
  input  logic [13:0]   cl_slice,
  input  logic [2:0]    cl_profile,
  input  logic          cl_last,
  output logic          cl_ready_q,

  input  logic          cfg_valid,
  input  logic          cfg_open,
  input  logic          cfg_epoch,
  input  logic [55:0]   cfg_offset,
  input  logic [55:0]   cfg_span,
  input  logic [111:0]  cfg_slice,
  input  logic [55:0]   cfg_previous_offset,
  input  logic [55:0]   cfg_previous_span,
  input  logic [111:0]  cfg_previous_slice,
  output logic          cfg_previous_used,
  output logic          cfg_current_used,

  input  logic          alloc_valid,
  input  logic [7:0]    alloc_cell,
  output logic          alloc_take,

  output logic          rc_write,
  output logic          rc_first,
  output logic          rc_drop,
  output logic [7:0]    rc_cell,
  output logic [3:0]    rc_count,

  output logic [3:0]    wq_valid,
  output logic [31:0]   wq_cell,
  output logic [1023:0] wq_data,
  input  logic [3:0]    wq_done,

  output logic          lw_valid,
  output logic [7:0]    lw_cell,
  output logic [31:0]   lw_data,
  input  logic          lw_done,

  output logic          dq_valid,
  output logic [127:0]  dq_data,
  input  logic          dq_ready,

  output logic          ev_packet,
  output logic          ev_empty
);

  // Queue sizes
  // A packet's writes are all done within 16 cycles of its last beat, and the
  // build's last stage holds its descriptors until then. A packet with eight
  // copies so ends its issue 21 cycles after its last beat, while one-beat
  // packets end one a cycle behind it (specification, Descriptor push).
  localparam int BANK_QUEUE_DEPTH = 4;
  localparam int WRITE_WAIT = 16;
  localparam int MAX_COPIES = 8;
  localparam int BUILD_STAGES = 3;
  localparam int FINISHED_DEPTH = WRITE_WAIT + MAX_COPIES - BUILD_STAGES;
  localparam int QUEUE_COUNT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int QUEUE_POINTER_BITS = $clog2(BANK_QUEUE_DEPTH);
  localparam int FINISHED_COUNT_BITS = $clog2(FINISHED_DEPTH + 1);
  localparam int FINISHED_POINTER_BITS = $clog2(FINISHED_DEPTH);

  // Take beats into the port and holding registers
  // The port register loads whenever in_ready is high. A beat that cannot be
  // written at once moves to the holding register, so two beats can wait.
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [5:0]   beat_bytes;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_last;
  logic [5:0]   hold_bytes;
  logic         write_beat;
  logic         write_beat_port;
  logic         write_beat_hold;
  logic         hold_load;
  logic         beat_gclk;
  logic         hold_gclk;

  assign write_beat_hold = write_beat && hold_valid;
  assign write_beat_port = write_beat && !hold_valid;
  assign hold_load = in_ready_q && beat_valid && !write_beat_port;

  rpl_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (in_ready_q),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  rpl_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_data <= in_data;
    beat_last <= in_last;
    beat_bytes <= in_bytes;
  end

  always_ff @(posedge hold_gclk) begin
    hold_data <= beat_data;
    hold_last <= beat_last;
    hold_bytes <= beat_bytes;
  end

  // Track the waiting beats and the ready
  // The ready is registered, so it assumes that a beat arrives whenever it is high.
  logic [1:0] beats_waiting;

  assign beats_waiting = 2'(beat_valid) + 2'(hold_valid) + 2'(in_ready_q) - 2'(write_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      hold_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      beat_valid <= in_ready_q ? in_valid : beat_valid && !write_beat_port;
      hold_valid <= (hold_valid && !write_beat_hold) || hold_load;
      in_ready_q <= cfg_open && beats_waiting <= 2'd1;
    end
  end

  // Tag each beat with the configuration in force at the port
  // A beat taken while the core waits for the reset values is marked fresh and
  // takes the epoch of the next landing, so its packet never uses older values.
  logic beat_epoch;
  logic beat_fresh;
  logic hold_epoch;
  logic hold_fresh;
  logic beat_epoch_now;
  logic beat_fresh_now;
  logic hold_epoch_now;
  logic hold_fresh_now;

  assign beat_epoch_now = beat_fresh ? cfg_epoch : beat_epoch;
  assign beat_fresh_now = beat_fresh && !cfg_valid;
  assign hold_epoch_now = hold_fresh ? cfg_epoch : hold_epoch;
  assign hold_fresh_now = hold_fresh && !cfg_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_epoch <= 1'b0;
      beat_fresh <= 1'b0;
      hold_epoch <= 1'b0;
      hold_fresh <= 1'b0;
    end else begin
      beat_epoch <= in_ready_q ? cfg_epoch : beat_epoch_now;
      beat_fresh <= in_ready_q ? !cfg_valid : beat_fresh_now;
      hold_epoch <= hold_load ? beat_epoch_now : hold_epoch_now;
      hold_fresh <= hold_load ? beat_fresh_now : hold_fresh_now;
    end
  end

  // Pick the oldest waiting beat
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic [5:0]   head_bytes;
  logic         head_epoch;
  logic         head_fresh;

  assign head_valid = hold_valid || beat_valid;
  assign head_data = hold_valid ? hold_data : beat_data;
  assign head_last = hold_valid ? hold_last : beat_last;
  assign head_bytes = hold_valid ? hold_bytes : beat_bytes;
  assign head_epoch = hold_valid ? hold_epoch : beat_epoch;
  assign head_fresh = hold_valid ? hold_fresh : beat_fresh;

  // Register the copy-list entry
  logic        entry_valid;
  logic [2:0]  entry_port;
  logic [13:0] entry_slice;
  logic [2:0]  entry_profile;
  logic        entry_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= cl_valid && cl_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    entry_port <= cl_port;
    entry_slice <= cl_slice;
    entry_profile <= cl_profile;
    entry_last <= cl_last;
  end

  // Store entries in order
  logic [15:0][2:0]  list_port;
  logic [15:0][13:0] list_slice;
  logic [15:0][2:0]  list_profile;
  logic [15:0]       list_last;
  logic [3:0]        list_write;
  logic [3:0]        list_read;
  logic [4:0]        list_count;
  logic [4:0]        list_count_next;
  logic              list_pop;

  assign list_count_next = list_count + 5'(entry_valid) - 5'(list_pop);

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      list_port[list_write] <= entry_port;
      list_slice[list_write] <= entry_slice;
      list_profile[list_write] <= entry_profile;
      list_last[list_write] <= entry_last;
    end
  end

  // Leave room for an entry in flight, as the ready is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write <= 4'd0;
      list_read <= 4'd0;
      list_count <= 5'd0;
      cl_ready_q <= 1'b0;
    end else begin
      list_write <= list_write + 4'(entry_valid);
      list_read <= list_read + 4'(list_pop);
      list_count <= list_count_next;
      cl_ready_q <= cfg_open && 6'(list_count_next) + 6'(cl_ready_q) <= 6'd15;
    end
  end

  // Keep the oldest entry's last bit in a register
  // The finished-packet pop then takes no 16:1 select ahead of the write
  // checks. An entry written where the read pointer will stand goes straight
  // into the register, which happens only when the list queue is empty or
  // holds one entry that is taken.
  logic [3:0] list_after;
  logic       head_last_stay;
  logic       head_last_move;
  logic       list_head_last;

  assign list_after = list_read + 4'd1;
  assign head_last_stay = entry_valid && list_write == list_read ? entry_last : list_last[list_read];
  assign head_last_move = entry_valid && list_write == list_after ? entry_last : list_last[list_after];

  always_ff @(posedge clk) begin
    list_head_last <= list_pop ? head_last_move : head_last_stay;
  end

  // Count the entries of each complete list
  logic [3:0]       list_length;
  logic [15:0][3:0] lengths;
  logic [3:0]       lengths_write;
  logic [3:0]       lengths_read;
  logic [4:0]       lengths_count;
  logic             lengths_push;
  logic             lengths_pop;

  assign lengths_push = entry_valid && entry_last;

  always_ff @(posedge clk) begin
    if (lengths_push) begin
      lengths[lengths_write] <= list_length + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_length <= 4'd0;
      lengths_write <= 4'd0;
      lengths_read <= 4'd0;
      lengths_count <= 5'd0;
    end else begin
      if (entry_valid) begin
        list_length <= entry_last ? 4'd0 : list_length + 4'd1;
      end
      lengths_write <= lengths_write + 4'(lengths_push);
      lengths_read <= lengths_read + 4'(lengths_pop);
      lengths_count <= lengths_count + 5'(lengths_push) - 5'(lengths_pop);
    end
  end

  // Packet state
  logic       packet_open;
  logic [8:0] beat_index;
  logic [1:0] bank_pointer;
  logic [7:0] current_cell;
  logic [7:0] head_cell;
  logic [7:0] cell1;
  logic [7:0] cell2;
  logic [1:0] start_bank;

  // Open a cell every fourth beat and at every packet start
  logic       boundary;
  logic [6:0] cell_index;
  logic [7:0] beat_cell;

  assign boundary = beat_index[1:0] == 2'd0;
  assign cell_index = beat_index[8:2];
  assign beat_cell = boundary ? alloc_cell : current_cell;

  // Check room for every write of the beat
  logic [3:0][QUEUE_COUNT_BITS-1:0] queue_count;
  logic [2:0]                       link_count;
  logic [FINISHED_COUNT_BITS-1:0]   finished_count;
  logic                             finish_pop;
  logic                             issue;
  logic                             link_previous;
  logic                             queue_room;
  logic [3:0]                       queue_open;
  logic                             link_room;
  logic                             finish_room;

  assign link_previous = boundary && packet_open;
  assign queue_room = queue_open[bank_pointer];
  assign link_room = 4'(link_count) + 4'(link_previous) + 4'(head_last) <= 4'd4;
  assign finish_room = finished_count != FINISHED_COUNT_BITS'(FINISHED_DEPTH) || finish_pop;

  assign write_beat = head_valid
                && (!boundary || alloc_valid)
                && queue_room
                && link_room
                && (!head_last || (finish_room && !head_fresh));

  assign alloc_take = write_beat && boundary;

  // Compute the packet length and last cell bytes
  logic [13:0] packet_length;
  logic [7:0]  last_cell_bytes;

  assign packet_length = {beat_index, 5'd0} + 14'(head_bytes);
  assign last_cell_bytes = {1'b0, beat_index[1:0], 5'd0} + 8'(head_bytes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      beat_index <= 9'd0;
      bank_pointer <= 2'd0;
      ev_packet <= 1'b0;
    end else begin
      if (write_beat) begin
        packet_open <= !head_last;
        beat_index <= head_last ? 9'd0 : beat_index + 9'd1;
        bank_pointer <= bank_pointer + 2'd1;
      end
      ev_packet <= in_valid && in_ready_q && in_last;
    end
  end

  // Record the cells of the chain
  always_ff @(posedge clk) begin
    if (write_beat && boundary) begin
      current_cell <= alloc_cell;
      if (!packet_open) begin
        head_cell <= alloc_cell;
        start_bank <= bank_pointer;
      end
      if (cell_index == 7'd1) begin
        cell1 <= alloc_cell;
      end
      if (cell_index == 7'd2) begin
        cell2 <= alloc_cell;
      end
    end
  end

  // Queue the beat for its bank
  logic [3:0]                               queue_push;
  logic [3:0][QUEUE_POINTER_BITS-1:0]       queue_write;
  logic [3:0][QUEUE_POINTER_BITS-1:0]       queue_read;
  logic [3:0][QUEUE_COUNT_BITS-1:0]         queue_count_next;
  logic [3:0][BANK_QUEUE_DEPTH-1:0][255:0]  queue_data;
  logic [3:0][BANK_QUEUE_DEPTH-1:0][7:0]    queue_cell;

  function automatic logic [QUEUE_POINTER_BITS-1:0] queue_step(input logic [QUEUE_POINTER_BITS-1:0] pointer);
    queue_step = pointer == QUEUE_POINTER_BITS'(BANK_QUEUE_DEPTH - 1) ? '0 : pointer + QUEUE_POINTER_BITS'(1);
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_queue
    // Take a beat into a full queue as its oldest entry is written, so that a
    // queue of four holds every beat for a bank read on 15 cycles in a row
    assign queue_open[b] = queue_count[b] != QUEUE_COUNT_BITS'(BANK_QUEUE_DEPTH) || wq_done[b];
    assign queue_push[b] = write_beat && bank_pointer == 2'(b);
    assign queue_count_next[b] = queue_count[b] + QUEUE_COUNT_BITS'(queue_push[b]) - QUEUE_COUNT_BITS'(wq_done[b]);

    for (genvar e = 0; e < BANK_QUEUE_DEPTH; e++) begin : g_entry
      logic         entry_gclk;
      logic [255:0] entry_data;
      logic [7:0]   entry_cell;

      // The free entry at the write pointer takes the head beat whenever one
      // waits for this bank, and keeps it once the write goes ahead. The
      // enable thus leaves out the write checks, whose paths are long against
      // the gate's early clock.
      rpl_clock_gate u_gate (
        .clk     (clk),
        .en      (head_valid && bank_pointer == 2'(b) && queue_open[b]
                  && queue_write[b] == QUEUE_POINTER_BITS'(e)),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        entry_data <= head_data;
        entry_cell <= beat_cell;
      end

      assign queue_data[b][e] = entry_data;
      assign queue_cell[b][e] = entry_cell;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write[b] <= '0;
        queue_read[b] <= '0;
        queue_count[b] <= '0;
      end else begin
        if (queue_push[b]) begin
          queue_write[b] <= queue_step(queue_write[b]);
        end
        if (wq_done[b]) begin
          queue_read[b] <= queue_step(queue_read[b]);
        end
        queue_count[b] <= queue_count_next[b];
      end
    end

    assign wq_valid[b] = queue_count[b] != '0;
    assign wq_cell[b*8 +: 8] = queue_cell[b][queue_read[b]];
    assign wq_data[b*256 +: 256] = queue_data[b][queue_read[b]];
  end

  // Queue the link words, four entries
  // A last beat that opens a cell writes two link words, the previous cell's
  // and its own. An entry keeps the last-cell bit and one byte, the next cell
  // or the last cell's byte count, and the word is rebuilt at the read.
  logic [3:0][7:0]  link_cell;
  logic [3:0]       link_final;
  logic [3:0][7:0]  link_field;
  logic [16:0]      link_word_read;
  logic [1:0]       link_write;
  logic [1:0]       link_read;
  logic [2:0]       link_count_next;
  logic             link_push_previous;
  logic             link_push_last;

  assign link_push_previous = write_beat && link_previous;
  assign link_push_last = write_beat && head_last;
  assign link_count_next = link_count + 3'(link_push_previous) + 3'(link_push_last) - 3'(lw_done);

  for (genvar e = 0; e < 4; e++) begin : g_link
    logic        take_previous;
    logic        take_last;
    logic        entry_gclk;
    logic [7:0]  entry_cell;
    logic        entry_final;
    logic [7:0]  entry_field;

    assign take_previous = link_previous && link_write == 2'(e);
    assign take_last = head_last && link_write + 2'(link_previous) == 2'(e);

    // As in the bank queues, a free entry takes its word while the beat
    // waits, and the enable leaves out the write checks
    rpl_clock_gate u_gate (
      .clk     (clk),
      .en      (head_valid && link_room && (take_previous || take_last)),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_cell <= take_previous ? current_cell : beat_cell;
      entry_final <= !take_previous;
      entry_field <= take_previous ? alloc_cell : last_cell_bytes;
    end

    assign link_cell[e] = entry_cell;
    assign link_final[e] = entry_final;
    assign link_field[e] = entry_field;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write <= 2'd0;
      link_read <= 2'd0;
      link_count <= 3'd0;
    end else begin
      link_write <= link_write + 2'(link_push_previous) + 2'(link_push_last);
      link_read <= link_read + 2'(lw_done);
      link_count <= link_count_next;
    end
  end

  assign lw_valid = link_count != 3'd0;
  assign lw_cell = link_cell[link_read];
  // Rebuild the word, {1, bytes, 0} for the last cell and {0, 128, next} otherwise
  assign link_word_read = link_final[link_read] ? {1'b1, link_field[link_read], 8'd0}
                                                : {1'b0, 8'd128, link_field[link_read]};
  assign lw_data = {15'd0, link_word_read};

  // Finished packets
  typedef struct packed {
    logic [7:0]  head;
    logic [7:0]  cell1;
    logic [7:0]  cell2;
    logic [1:0]  start_bank;
    logic [13:0] length;
    logic        epoch;
  } packet_t;

  // Writes still ahead of a packet's last writes, a count for each bank queue
  // and three bits for the link FIFO
  localparam int PENDING_BITS = 4 * QUEUE_COUNT_BITS + 3;

  typedef logic [PENDING_BITS-1:0] pending_t;

  function automatic pending_t count_down(input pending_t pending, input logic [3:0] queue_done, input logic link_done);
    count_down = pending;
    for (int b = 0; b < 4; b++) begin
      if (queue_done[b] && pending[b*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] != '0) begin
        count_down[b*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] = pending[b*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] - QUEUE_COUNT_BITS'(1);
      end
    end
    if (link_done && pending[PENDING_BITS-1 -: 3] != 3'd0) begin
      count_down[PENDING_BITS-1 -: 3] = pending[PENDING_BITS-1 -: 3] - 3'd1;
    end
  endfunction

  packet_t  [FINISHED_DEPTH-1:0]    finished;
  pending_t [FINISHED_DEPTH-1:0]    finished_pending;
  logic [FINISHED_POINTER_BITS-1:0] finished_write;
  logic [FINISHED_POINTER_BITS-1:0] finished_read;
  logic [FINISHED_POINTER_BITS-1:0] finished_after;
  logic                             finish_push;
  packet_t                          new_packet;
  pending_t                         new_pending;

  assign finish_push = write_beat && head_last;

  assign new_packet.head = packet_open ? head_cell : alloc_cell;
  assign new_packet.cell1 = boundary && cell_index == 7'd1 ? alloc_cell : cell1;
  assign new_packet.cell2 = boundary && cell_index == 7'd2 ? alloc_cell : cell2;
  assign new_packet.start_bank = packet_open ? start_bank : bank_pointer;
  assign new_packet.length = packet_length;
  assign new_packet.epoch = head_epoch;
  assign new_pending = {link_count_next, queue_count_next};

  function automatic logic [FINISHED_POINTER_BITS-1:0] finished_step(input logic [FINISHED_POINTER_BITS-1:0] pointer);
    finished_step = pointer == FINISHED_POINTER_BITS'(FINISHED_DEPTH - 1) ? '0 : pointer + FINISHED_POINTER_BITS'(1);
  endfunction

  assign finished_after = finished_step(finished_read);

  // Move the ring pointers and count the packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_count <= '0;
      finished_write <= '0;
      finished_read <= '0;
    end else begin
      finished_count <= finished_count + FINISHED_COUNT_BITS'(finish_push) - FINISHED_COUNT_BITS'(finish_pop);
      if (finish_push) begin
        finished_write <= finished_step(finished_write);
      end
      if (finish_pop) begin
        finished_read <= finished_after;
      end
    end
  end

  // Store the finished packets in a ring
  // Entries do not move, so the pop stays off the entries' enables and keeps
  // the path from the copy queue's ready to in_ready short.
  for (genvar e = 0; e < FINISHED_DEPTH; e++) begin : g_finished
    logic     push_into;
    logic     entry_gclk;
    packet_t  entry_packet;
    pending_t entry_pending;

    assign push_into = finish_push && finished_write == FINISHED_POINTER_BITS'(e);

    rpl_clock_gate u_gate (
      .clk     (clk),
      .en      (push_into),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_packet <= new_packet;
    end

    always_ff @(posedge clk) begin
      entry_pending <= push_into ? new_pending : count_down(entry_pending, wq_done, lw_done);
    end

    assign finished[e] = entry_packet;
    assign finished_pending[e] = entry_pending;
  end

  // Report which configuration sets ended packets still need
  // Epochs rise in packet order, so the oldest and newest finished packets
  // stand for the whole queue. The previous set comes into use only when a set
  // lands, never in the next few cycles, so its flag can be registered.
  logic tail_epoch;
  logic previous_finished;
  logic previous_hold_beat;
  logic previous_port_beat;

  always_ff @(posedge clk) begin
    if (finish_push) begin
      tail_epoch <= head_epoch;
    end
  end

  assign previous_finished = finished_count != '0 && finished[finished_read].epoch != cfg_epoch;
  assign previous_hold_beat = hold_valid && hold_last && !hold_fresh && hold_epoch != cfg_epoch;
  assign previous_port_beat = beat_valid && beat_last && !beat_fresh && beat_epoch != cfg_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_previous_used <= 1'b0;
    end else begin
      cfg_previous_used <= previous_finished || previous_hold_beat || previous_port_beat;
    end
  end

  assign cfg_current_used = finished_count != '0 && tail_epoch == cfg_epoch
                         || hold_valid && hold_last && !hold_fresh && hold_epoch == cfg_epoch
                         || beat_valid && beat_last && !beat_fresh && beat_epoch == cfg_epoch;

  // Build descriptors in three stages
  // Each descriptor carries its packet's pending writes and is pushed only when
  // they are all done, so the build can start before the last writes land.
  logic     advance;
  logic     copy_started;
  logic     out_valid;
  logic     out_empty;
  logic     out_take;
  pending_t out_pending;

  logic issue_last;

  // Take the copy count with the first descriptor of a complete list
  assign advance = !out_valid || out_take;
  assign issue = advance && finished_count != '0 && (copy_started || lengths_count != 5'd0);
  assign issue_last = list_head_last;
  assign list_pop = issue;
  assign lengths_pop = issue && !copy_started;
  assign finish_pop = issue && issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_started <= 1'b0;
    end else if (issue) begin
      copy_started <= !issue_last;
    end
  end

  // Gate the stage registers together
  logic stage_gclk;

  rpl_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (stage_gclk)
  );

  // Resolve the profile and slice
  logic        stage1_valid;
  packet_t     stage1_packet;
  pending_t    stage1_pending;
  logic        stage1_first;
  logic [2:0]  stage1_port;
  logic [6:0]  stage1_offset;
  logic [6:0]  stage1_span;
  logic [13:0] stage1_slice;
  logic [3:0]  stage1_copies;
  logic [2:0]  pick_port;
  logic [2:0]  pick_profile;
  logic [13:0] pick_slice;
  logic        pick_current;
  logic [6:0]  pick_offset;
  logic [6:0]  pick_span;
  logic [13:0] pick_port_slice;

  assign pick_port = list_port[list_read];
  assign pick_profile = list_profile[list_read];
  assign pick_slice = list_slice[list_read];

  // Use the set in force when the packet ended
  assign pick_current = finished[finished_read].epoch == cfg_epoch;
  assign pick_offset = pick_current ? cfg_offset[pick_profile*7 +: 7] : cfg_previous_offset[pick_profile*7 +: 7];
  assign pick_span = pick_current ? cfg_span[pick_profile*7 +: 7] : cfg_previous_span[pick_profile*7 +: 7];
  assign pick_port_slice = pick_current ? cfg_slice[pick_port*14 +: 14] : cfg_previous_slice[pick_port*14 +: 14];

  always_ff @(posedge stage_gclk) begin
    stage1_packet <= finished[finished_read];
    stage1_first <= !copy_started;
    stage1_copies <= lengths[lengths_read];
    stage1_port <= pick_port;
    stage1_offset <= pick_offset;
    stage1_span <= pick_span;
    stage1_slice <= pick_slice != 14'd0 ? pick_slice : pick_port_slice;
  end

  // Find the effective span and the unsliced length
  logic        stage2_valid;
  packet_t     stage2_packet;
  pending_t    stage2_pending;
  logic        stage2_first;
  logic [3:0]  stage2_copies;
  logic [2:0]  stage2_port;
  logic [6:0]  stage2_offset;
  logic [6:0]  stage2_strip;
  logic [13:0] stage2_slice;
  logic [13:0] stage2_full_length;
  logic        offset_inside;
  logic [13:0] after_offset;
  logic        span_past_end;
  logic [13:0] length_less_span;

  assign offset_inside = stage1_packet.length > 14'(stage1_offset);
  assign after_offset = stage1_packet.length - 14'(stage1_offset);
  assign span_past_end = after_offset < 14'(stage1_span);
  assign length_less_span = stage1_packet.length - 14'(stage1_span);

  always_ff @(posedge stage_gclk) begin
    stage2_packet <= stage1_packet;
    stage2_first <= stage1_first;
    stage2_copies <= stage1_copies;
    stage2_port <= stage1_port;
    stage2_offset <= stage1_offset;
    stage2_slice <= stage1_slice;
    if (!offset_inside) begin
      stage2_strip <= 7'd0;
      stage2_full_length <= stage1_packet.length;
    end else if (span_past_end) begin
      stage2_strip <= after_offset[6:0];
      stage2_full_length <= 14'(stage1_offset);
    end else begin
      stage2_strip <= stage1_span;
      stage2_full_length <= length_less_span;
    end
  end

  // Apply the slice and find the source end
  logic        out_first;
  logic [3:0]  out_copies;
  logic [7:0]  out_head;
  logic [7:0]  out_cell1;
  logic [7:0]  out_cell2;
  logic [1:0]  out_start_bank;
  logic [13:0] out_output_length;
  logic [6:0]  out_offset;
  logic [6:0]  out_span;
  logic [2:0]  out_port;
  logic [7:0]  out_cells;
  logic [13:0] out_source_end;
  logic [7:0]  stage2_cells;
  logic        no_strip;
  logic        slice_limits;
  logic        slice_before_offset;
  logic        full_before_offset;
  logic [13:0] slice_with_strip;

  assign no_strip = stage2_strip == 7'd0;
  assign slice_limits = stage2_slice != 14'd0 && stage2_slice < stage2_full_length;
  assign slice_before_offset = stage2_slice <= 14'(stage2_offset);
  assign full_before_offset = stage2_full_length <= 14'(stage2_offset);
  assign slice_with_strip = stage2_slice + 14'(stage2_strip);

  // Count the cells from the length, ceil(L / 128)
  assign stage2_cells = 8'(stage2_packet.length[13:7]) + 8'(stage2_packet.length[6:0] != 7'd0);

  always_ff @(posedge stage_gclk) begin
    out_first <= stage2_first;
    out_copies <= stage2_copies;
    out_head <= stage2_packet.head;
    out_cell1 <= stage2_packet.cell1;
    out_cell2 <= stage2_packet.cell2;
    out_start_bank <= stage2_packet.start_bank;
    out_offset <= no_strip ? 7'd0 : stage2_offset;
    out_span <= stage2_strip;
    out_port <= stage2_port;
    out_cells <= stage2_cells;
    out_empty <= stage2_full_length == 14'd0;
    if (slice_limits) begin
      out_output_length <= stage2_slice;
      out_source_end <= no_strip || slice_before_offset ? stage2_slice : slice_with_strip;
    end else begin
      out_output_length <= stage2_full_length;
      out_source_end <= no_strip || full_before_offset ? stage2_full_length : stage2_packet.length;
    end
  end

  // Move the valids and pending writes along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_pending <= count_down(finished_pending[finished_read], wq_done, lw_done);
      stage2_pending <= count_down(stage1_pending, wq_done, lw_done);
      out_pending <= count_down(stage2_pending, wq_done, lw_done);
    end else begin
      stage1_pending <= count_down(stage1_pending, wq_done, lw_done);
      stage2_pending <= count_down(stage2_pending, wq_done, lw_done);
      out_pending <= count_down(out_pending, wq_done, lw_done);
    end
  end

  // Take a copy with N = 0 without a push
  // It waits for its packet's writes as a pushed copy does, because its drop
  // can free the head cell.
  assign dq_valid = out_valid && !out_empty && out_pending == '0;
  assign out_take = out_valid && out_pending == '0 && (out_empty || dq_ready);

  // Leave the packet length and last-copy fields at 0, as no unit reads them
  assign dq_data = {
    34'd0,
    out_source_end,
    1'b0,
    out_cells,
    out_port,
    out_span,
    out_offset,
    out_output_length,
    14'd0,
    out_start_bank,
    out_cell2,
    out_cell1,
    out_head
  };

  // Set the reference count with the first copy, and count down a taken one
  // The qualifiers come straight from the stage registers, so only the write
  // carries the copy queue's ready.
  assign rc_write = out_take && (out_first || out_empty);
  assign rc_first = out_first;
  assign rc_drop = out_empty;
  assign rc_cell = out_head;
  assign rc_count = out_copies;

  // Count the taken copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_empty <= 1'b0;
    end else begin
      ev_empty <= out_take && out_empty;
    end
  end

endmodule
