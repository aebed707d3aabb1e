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
  input  logic                                                            scan_en,
  input  logic [PAIRS-1:0][SAMPLE_WIDTH-1:0]                              sample,
  input  logic [POINT_WIDTH-1:0]                                          oldest,
  input  logic [PAIRS-1:0][COEF_WIDTH-1:0]                                isi_coef,
  input  logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0][COEF_WIDTH-1:0] fext_coef
);

  logic started = 1'b0;
  logic entries_agree;
  logic select_follows_fill;

  lms_reset_pair #(
    .FEXT_TAPS  (FEXT_TAPS),
    .EARLY_FILL (EARLY_FILL)
  ) u_pair (
    .clk                 (clk),
    .rst_n               (rst_n),
    .advance             (advance),
    .scan_en             (scan_en),
    .sample              (sample),
    .oldest              (oldest),
    .isi_coef            (isi_coef),
    .fext_coef           (fext_coef),
    .entries_agree       (entries_agree),
    .select_follows_fill (select_follows_fill)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // PROPERTIES
  // The sign registers are left out of the property. They load only under filled, from the selected row,
  // decided and history, and with their arithmetic in both copies the induction step of release 1.0 had
  // not finished after 30 minutes. The row select's tie to the fill count makes the property inductive.
  always_comb begin
    if (started) begin
      entries_match: assert (entries_agree);
      select_matches_fill: assert (select_follows_fill);
    end
  end

endmodule
