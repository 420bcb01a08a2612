// Egress output select
// A module of its own, kept through synthesis, so that out_ready drives only the last
// gate before each egress output register. Flattened, synthesis folded the select into
// the data logic and left three gates after it.

module rpl_out_select #(
  parameter int WIDTH = 1
) (
  input  logic             sel,
  input  logic [WIDTH-1:0] take,
  input  logic [WIDTH-1:0] hold,
  output logic [WIDTH-1:0] y
);

  assign y = sel ? take : hold;

endmodule
