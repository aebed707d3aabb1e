// Sign of the modulo compare with one prefix node of its adder dropped, against the design's.
module compare_carry_check
  import gvd_pkg::*;
#(
  parameter bit SIGN_NODE = 1'b0
) (
  input  logic [METRIC_WIDTH-1:0]        metric_gap,
  input  logic [BRANCH_METRIC_WIDTH-1:0] branch_b,
  input  logic [BRANCH_METRIC_WIDTH-1:0] branch_a
);

  logic below;
  logic below_dropped;

  assign below = path_below(metric_gap, branch_b, branch_a);

  if (SIGN_NODE) begin : g_sign_node
    assign below_dropped = gvd_pkg_sign_node::path_below(metric_gap, branch_b, branch_a);
  end else begin : g_unused_node
    assign below_dropped = gvd_pkg_unused_node::path_below(metric_gap, branch_b, branch_a);
  end

  // PROPERTY
  always_comb begin
    sign_unchanged: assert (below_dropped == below);
  end

endmodule
