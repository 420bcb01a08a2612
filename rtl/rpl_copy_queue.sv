// Copy queue, descriptor FIFO in two register files

module rpl_copy_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [127:0] push_data,
  output logic         push_ready,

  output logic         pop_valid,
  output logic [127:0] pop_data,
  input  logic         pop_ready
);

  // Point into the register files
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;
  logic [7:0] stored_next;
  logic       push;
  logic       issue;
  logic       pop;

  assign push = push_valid && push_ready;

  // Store the low and high halves
  logic [127:0] read_data;

  rpl_regfile_1r1w #(
    .WORDS (128),
    .BITS  (64)
  ) u_queue_lo (
    .clk   (clk),
    .wen   (push),
    .waddr (write_pointer),
    .wdata (push_data[63:0]),
    .ren   (stored != 8'd0),
    .raddr (read_pointer),
    .rdata (read_data[63:0])
  );

  rpl_regfile_1r1w #(
    .WORDS (128),
    .BITS  (64)
  ) u_queue_hi (
    .clk   (clk),
    .wen   (push),
    .waddr (write_pointer),
    .wdata (push_data[127:64]),
    .ren   (stored != 8'd0),
    .raddr (read_pointer),
    .rdata (read_data[127:64])
  );

  // Track reads in flight
  // The read is requested whenever the queue holds a word, so the macro inputs come
  // straight from registers. Only a counted read is used when its data lands.
  logic       in_flight;
  logic       landed;
  logic [1:0] buffer_count;
  logic [2:0] held;

  assign held = 3'(buffer_count) + 3'(landed) + 3'(in_flight) - 3'(pop);
  assign issue = stored != 8'd0 && held < 3'd2;
  assign stored_next = stored + 8'(push) - 8'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      push_ready <= 1'b0;
      in_flight <= 1'b0;
      landed <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(push);
      read_pointer <= read_pointer + 7'(issue);
      stored <= stored_next;
      push_ready <= stored_next != 8'd128;
      in_flight <= issue;
      landed <= in_flight;
    end
  end

  // Show the buffer head, or the landing data when it is empty
  logic [127:0] buffer0;
  logic [127:0] buffer1;

  assign pop_valid = buffer_count != 2'd0 || landed;
  assign pop_data = buffer_count != 2'd0 ? buffer0 : read_data;
  assign pop = pop_valid && pop_ready;

  // Load the buffer entries
  logic load0;
  logic load1;
  logic gclk0;
  logic gclk1;

  assign load0 = (buffer_count == 2'd0 && landed && !pop)
              || (buffer_count == 2'd1 && landed && pop)
              || (buffer_count == 2'd2 && pop);
  assign load1 = (buffer_count == 2'd1 && landed && !pop)
              || (buffer_count == 2'd2 && landed && pop);

  rpl_clock_gate u_gate0 (
    .clk     (clk),
    .en      (load0),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  rpl_clock_gate u_gate1 (
    .clk     (clk),
    .en      (load1),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    buffer0 <= buffer_count == 2'd2 ? buffer1 : read_data;
  end

  always_ff @(posedge gclk1) begin
    buffer1 <= read_data;
  end

  // Count buffered entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + 2'(landed && !(buffer_count == 2'd0 && pop)) - 2'(pop && buffer_count != 2'd0);
    end
  end

endmodule
