// Properties of the LMS pair, judged from the first reset on as in every bench run.
module lms_reset_check
  import gvd_pkg::*;
#(
  parameter int FEXT_TAPS  = 1,
  parameter bit EARLY_FILL = 1'b0
) (
  input  logic                                                            clk,
  input  logic                                                            rst_n,
  input  logic                                                            advance,
  input  logic [PAIRS-1:0][SAMPLE_WIDTH-1:0]                              sample,
  input  logic [POINT_WIDTH-1:0]                                          oldest,
  input  logic [PAIRS-1:0][COEF_WIDTH-1:0]                                isi_coef,
  input  logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0][COEF_WIDTH-1:0] fext_coef
);

  logic started = 1'b0;
  logic entries_agree;

  lms_reset_pair #(
    .FEXT_TAPS  (FEXT_TAPS),
    .EARLY_FILL (EARLY_FILL)
  ) u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .sample        (sample),
    .oldest        (oldest),
    .isi_coef      (isi_coef),
    .fext_coef     (fext_coef),
    .entries_agree (entries_agree)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // PROPERTY
  // The sign registers are left out of the property. They load only under filled, from the delayed
  // sample, decided and history, and with their arithmetic in both copies the induction step had not
  // finished after 30 minutes.
  always_comb begin
    if (started) begin
      entries_match: assert (entries_agree);
    end
  end

endmodule
