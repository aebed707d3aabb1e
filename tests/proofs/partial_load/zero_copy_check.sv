// The look-ahead with all coefficient copies at zero gives every branch its own sample, for any partial sum below one sample step.
module zero_copy_check
  import gvd_pkg::*;
#(
  parameter int FEXT_TAPS     = 1,
  parameter int PARTIAL_LIMIT = 16          // partial sums range from 0 to PARTIAL_LIMIT - 1
) (
  input  logic                                                                   clk,
  input  logic                                                                   rst_n,
  input  logic [PAIRS-1:0][SAMPLE_WIDTH-1:0]                                     sample,
  input  logic [PAIRS-1:0][COEF_WIDTH-1:0]                                       isi_coef,
  input  logic [PAIRS-1:0][AGGRESSORS-1:0][near_taps(FEXT_TAPS)-1:0][COEF_WIDTH-1:0] fext_near,
  input  logic [STATES-1:0][PAIRS-1:0][partial_width(FEXT_TAPS)-1:0]             partial,
  input  logic [STATES-1:0][POINT_WIDTH-1:0]                                     survivor_newest,
  input  logic [STATES-1:0][PAIRS-1:0][1:0]                                     survivor_a,
  input  logic [STATES-1:0][PAIRS-1:0][1:0]                                     survivor_b,
  input  logic [STATES-1:0][BRANCHES-1:0][PAIRS-1:0]                            branch_in_a,
  input  logic [STATES-1:0][BRANCHES-1:0]                                       choice
);

  localparam int NEAR      = near_taps(FEXT_TAPS);
  localparam int CORRECTED = corrected_width(FEXT_TAPS);

  logic [STATES-1:0][PAIRS-1:0][CORRECTED-1:0]                  corrected;
  logic [PAIRS-1:0][SAMPLE_WIDTH-1:0]                           symbol_sample;
  logic [PAIRS-1:0][COEF_WIDTH-1:0]                             isi_copy;
  logic [PAIRS-1:0][AGGRESSORS-1:0][NEAR-1:0][COEF_WIDTH-1:0]   fext_copy;

  logic                                                         in_range;
  logic                                                         judged = 1'b0;
  logic [STATES-1:0][PAIRS-1:0][CORRECTED-1:0]                  expected;

  gvd_lookahead_probe #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_lookahead (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample          (sample),
    .isi_coef        (isi_coef),
    .fext_near       (fext_near),
    .partial         (partial),
    .survivor_newest (survivor_newest),
    .survivor_a      (survivor_a),
    .survivor_b      (survivor_b),
    .branch_in_a     (branch_in_a),
    .choice          (choice),
    .corrected       (corrected),
    .symbol_sample   (symbol_sample),
    .probe_isi       (isi_copy),
    .probe_fext      (fext_copy)
  );

  // PARTIAL SUM RANGE
  always_comb begin
    in_range = 1'b1;
    for (int s = 0; s < STATES; s++) begin
      for (int p = 0; p < PAIRS; p++) begin
        in_range = in_range && int'(partial[s][p]) < PARTIAL_LIMIT;
      end
    end
    partial_range: assume (in_range);
  end

  // EXPECTED RESULT
  // A state whose choice has no bit set gets zero, and any other gets the sample of each pair.
  always_ff @(posedge clk) begin
    judged <= rst_n && isi_copy == '0 && fext_copy == '0;
    for (int s = 0; s < STATES; s++) begin
      for (int p = 0; p < PAIRS; p++) begin
        expected[s][p] <= (|choice[s]) ? CORRECTED'(signed'(sample[p])) : '0;
      end
    end
  end

  // PROPERTY
  always_comb begin
    if (judged) begin
      corrected_expected: assert (corrected == expected);
    end
  end

endmodule
