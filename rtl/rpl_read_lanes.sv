// Bank read lanes

module rpl_read_lanes (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [2:0]    rq_valid,
  input  logic [5:0]    rq_bank,

  input  logic          st_valid,
  input  logic          st_first,
  input  logic          st_last,
  input  logic [5:0]    st_p,
  input  logic [4:0]    st_a,
  input  logic [5:0]    st_q,
  input  logic [5:0]    st_c,
  input  logic [2:0]    st_port,

  input  logic [1023:0] rd_data,

  output logic [767:0]  lane_data,
  output logic          ln_valid,
  output logic          ln_first,
  output logic          ln_last,
  output logic [5:0]    ln_p,
  output logic [4:0]    ln_a,
  output logic [5:0]    ln_q,
  output logic [5:0]    ln_c,
  output logic [2:0]    ln_port
);

  // Carry each lane's bank as a one-hot select
  // An idle lane keeps its last bank so its register does not toggle.
  logic [3:0] bank_select1 [3];
  logic [3:0] bank_select2 [3];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (rq_valid[lane]) begin
        bank_select1[lane] <= 4'b0001 << rq_bank[2*lane +: 2];
      end
      bank_select2[lane] <= bank_select1[lane];
    end
  end

  // Select and register each lane's beat
  logic [767:0] lane_select;

  always_comb begin
    lane_select = '0;
    for (int lane = 0; lane < 3; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_select2[lane][bank]) begin
          lane_select[256*lane +: 256] = lane_select[256*lane +: 256] | rd_data[256*bank +: 256];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= lane_select;
  end

  // Delay the step to one cycle ahead of the lane data
  // The realigner registers its window write control from the step in the
  // cycle before the lane data arrives.
  logic        valid1;
  logic [27:0] fields1;
  logic [27:0] fields2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      ln_valid <= 1'b0;
    end else begin
      valid1 <= st_valid;
      ln_valid <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    fields1 <= {st_first, st_last, st_p, st_a, st_q, st_c, st_port};
    fields2 <= fields1;
  end

  assign {ln_first, ln_last, ln_p, ln_a, ln_q, ln_c, ln_port} = fields2;

endmodule
