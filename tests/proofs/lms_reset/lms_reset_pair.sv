// The LMS unit beside its copy without the sample line's reset, both fed by one output stage.
module lms_reset_pair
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
  input  logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0][COEF_WIDTH-1:0] fext_coef,
  output logic                                                            entries_agree
);

  localparam int LINE = FILL_ADVANCES + 1;

  logic                                          filled;
  logic [4:0]                                    fill;
  logic [POINT_WIDTH-1:0]                        dec_symbol;
  logic [7:0]                                    dat_byte;
  logic                                          output_valid;

  logic [LINE-1:0][PAIRS-1:0][SAMPLE_WIDTH-1:0]  line_reset, line_lost;
  logic [POINT_WIDTH-1:0]                        decided_reset, decided_lost;
  logic [FEXT_TAPS:0][POINT_WIDTH-1:0]           history_reset, history_lost;

  logic [5:0]                                    fresh;        // entries written since reset
  logic [LINE-1:0]                               entry_agrees;

  // OUTPUT STAGE
  // The tile clocks the output stage and the LMS unit through two gates with the same enable, so one
  // clock drives both here.
  if (EARLY_FILL) begin : g_early
    gvd_output_stage_probe_early u_output (
      .clk          (clk),
      .clk_core     (clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .oldest       (oldest),
      .dec_symbol   (dec_symbol),
      .dat_byte     (dat_byte),
      .output_valid (output_valid),
      .filled       (filled),
      .probe_fill   (fill)
    );
  end else begin : g_normal
    gvd_output_stage_probe u_output (
      .clk          (clk),
      .clk_core     (clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .oldest       (oldest),
      .dec_symbol   (dec_symbol),
      .dat_byte     (dat_byte),
      .output_valid (output_valid),
      .filled       (filled),
      .probe_fill   (fill)
    );
  end

  // LMS UNITS
  gvd_lms_probe #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (sample),
    .oldest        (oldest),
    .filled        (filled),
    .isi_coef      (isi_coef),
    .fext_coef     (fext_coef),
    .error_sign    (),
    .symbol_sign   (),
    .probe_line    (line_reset),
    .probe_decided (decided_reset),
    .probe_history (history_reset)
  );

  gvd_lms_probe_lost_reset #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_lost (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (sample),
    .oldest        (oldest),
    .filled        (filled),
    .isi_coef      (isi_coef),
    .fext_coef     (fext_coef),
    .error_sign    (),
    .symbol_sign   (),
    .probe_line    (line_lost),
    .probe_decided (decided_lost),
    .probe_history (history_lost)
  );

  // AGREEMENT
  // Entry i of the line was written i + 1 advances ago, so the fill count tells how many entries are
  // fresh until filled is set, and from then on all of them are.
  assign fresh = filled ? 6'(LINE) : 6'(fill);

  for (genvar i = 0; i < LINE; i++) begin : g_entry
    assign entry_agrees[i] = i >= fresh || line_reset[i] == line_lost[i];
  end

  assign entries_agree = &entry_agrees && decided_reset == decided_lost && history_reset == history_lost;

endmodule
