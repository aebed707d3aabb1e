// The LMS unit beside a copy whose sample rows reset, both fed by one output stage.
module lms_reset_pair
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
  input  logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0][COEF_WIDTH-1:0] fext_coef,
  output logic                                                            entries_agree,
  output logic                                                            select_follows_fill
);

  localparam int LINE = FILL_ADVANCES + 1;

  logic                                          filled;
  logic [4:0]                                    fill;
  logic [POINT_WIDTH-1:0]                        dec_symbol;
  logic [7:0]                                    dat_byte;
  logic                                          output_valid;

  logic [LINE-1:0][PAIRS-1:0][SAMPLE_WIDTH-1:0]  line_reset, line_design;
  logic [LINE-1:0]                               select_reset, select_design;
  logic [POINT_WIDTH-1:0]                        decided_reset, decided_design;
  logic [FEXT_TAPS:0][POINT_WIDTH-1:0]           history_reset, history_design;

  logic [5:0]                                    fresh;        // rows written since reset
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
  gvd_lms_probe_line_reset #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample        (sample),
    .oldest        (oldest),
    .filled        (filled),
    .isi_coef      (isi_coef),
    .fext_coef     (fext_coef),
    .error_sign    (),
    .symbol_sign   (),
    .probe_line    (line_reset),
    .probe_select  (select_reset),
    .probe_decided (decided_reset),
    .probe_history (history_reset)
  );

  gvd_lms_probe #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample        (sample),
    .oldest        (oldest),
    .filled        (filled),
    .isi_coef      (isi_coef),
    .fext_coef     (fext_coef),
    .error_sign    (),
    .symbol_sign   (),
    .probe_line    (line_design),
    .probe_select  (select_design),
    .probe_decided (decided_design),
    .probe_history (history_design)
  );

  // AGREEMENT
  // The ring starts at row 0 and moves one row an advance, so until filled is set the rows below the fill
  // count are the fresh ones, and from then on all of them are.
  assign fresh = filled ? 6'(LINE) : 6'(fill);

  for (genvar i = 0; i < LINE; i++) begin : g_entry
    assign entry_agrees[i] = i >= fresh || line_reset[i] == line_design[i];
  end

  assign entries_agree = &entry_agrees && select_reset == select_design && decided_reset == decided_design
                         && history_reset == history_design;

  assign select_follows_fill = filled || (fill < 5'(LINE) && select_design == LINE'(1) << fill);

endmodule
