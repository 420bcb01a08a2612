// Egress FIFO and output stage

module rpl_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bt_valid,
  input  logic [255:0] bt_data,
  input  logic [5:0]   bt_bytes,
  input  logic         bt_last,
  input  logic [2:0]   bt_port,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [5:0]   out_bytes,
  output logic         out_last,
  output logic [2:0]   out_port,

  output logic         credit_return,
  output logic         ev_beat,
  output logic         ev_copy,
  output logic [2:0]   ev_port
);

  localparam int DEPTH = 11;

  // Advance a one-hot FIFO pointer
  function automatic logic [DEPTH-1:0] next_entry(input logic [DEPTH-1:0] entry);
    return {entry[DEPTH-2:0], entry[DEPTH-1]};
  endfunction

  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [3:0]       count;
  logic             fifo_empty;
  logic [265:0]     entry_beat [DEPTH];
  logic [265:0]     in_beat;

  assign fifo_empty = count == 4'd0;
  assign in_beat = {bt_port, bt_last, bt_bytes, bt_data};

  // Write FIFO entries under their own clock gates
  // The tail entry is always free when a beat arrives, so it is written even when the
  // beat bypasses the FIFO. This keeps out_ready away from the gate enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [265:0] beat;

    rpl_clock_gate u_gate (
      .clk     (clk),
      .en      (bt_valid & tail[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= in_beat;
    end

    assign entry_beat[i] = beat;
  end

  // Read the head entry
  logic [265:0] head_beat;

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[i]) begin
        head_beat = head_beat | entry_beat[i];
      end
    end
  end

  // Prepare both outcomes before out_ready arrives
  logic [265:0] out_beat;
  logic         next_valid;
  logic [265:0] next_beat;
  logic [265:0] take_beat;
  logic [265:0] hold_beat;
  logic         hold_valid;

  assign out_beat = {out_port, out_last, out_bytes, out_data};
  assign next_valid = ~fifo_empty | bt_valid;
  assign next_beat = fifo_empty ? in_beat : head_beat;
  assign take_beat = next_valid ? next_beat : out_beat;
  assign hold_beat = out_valid ? out_beat : take_beat;
  assign hold_valid = out_valid | next_valid;

  logic             take_pop;
  logic             take_push;
  logic             hold_pop;
  logic             hold_push;
  logic [DEPTH-1:0] take_head;
  logic [DEPTH-1:0] take_tail;
  logic [3:0]       take_count;
  logic [DEPTH-1:0] hold_head;
  logic [DEPTH-1:0] hold_tail;
  logic [3:0]       hold_count;

  assign take_pop = ~fifo_empty;
  assign take_push = bt_valid & ~fifo_empty;
  assign hold_pop = ~out_valid & ~fifo_empty;
  assign hold_push = bt_valid & (out_valid | ~fifo_empty);

  assign take_head = take_pop ? next_entry(head) : head;
  assign take_tail = take_push ? next_entry(tail) : tail;
  assign take_count = count + 4'(take_push) - 4'(take_pop);
  assign hold_head = hold_pop ? next_entry(head) : head;
  assign hold_tail = hold_push ? next_entry(tail) : tail;
  assign hold_count = count + 4'(hold_push) - 4'(hold_pop);

  // Let out_ready pick one outcome
  // out_ready arrives late from across the die, so it only drives these selects, each the
  // last gate before its register.
  localparam int STATE_BITS = 1 + 10 + DEPTH + DEPTH + 4;

  logic [STATE_BITS-1:0] take_state;
  logic [STATE_BITS-1:0] hold_state;
  logic [STATE_BITS-1:0] next_state;
  logic [255:0]          next_data;

  assign take_state = {next_valid, take_beat[265:256], take_head, take_tail, take_count};
  assign hold_state = {hold_valid, hold_beat[265:256], hold_head, hold_tail, hold_count};

  rpl_out_select #(.WIDTH(STATE_BITS)) u_state_select (
    .sel  (out_ready),
    .take (take_state),
    .hold (hold_state),
    .y    (next_state)
  );

  rpl_out_select #(.WIDTH(256)) u_data_select (
    .sel  (out_ready),
    .take (take_beat[255:0]),
    .hold (hold_beat[255:0]),
    .y    (next_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bytes <= '0;
      out_last <= 1'b0;
      out_port <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      {out_valid, out_port, out_last, out_bytes, head, tail, count} <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= next_data;
  end

  // Return a credit one cycle after the transfer
  logic       taken;
  logic       taken_last;
  logic [2:0] taken_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      credit_return <= 1'b0;
      ev_copy <= 1'b0;
      ev_port <= '0;
    end else begin
      taken <= out_valid & out_ready;
      credit_return <= taken;
      ev_copy <= taken & taken_last;
      ev_port <= taken_port;
    end
  end

  always_ff @(posedge clk) begin
    taken_last <= out_last;
    taken_port <= out_port;
  end

  assign ev_beat = credit_return;

endmodule
