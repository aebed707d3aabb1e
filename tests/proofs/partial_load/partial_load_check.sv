// The partial sum beside a copy with its clock gate held open or its loaded flag held at one, and the look-ahead's coefficient copies.
module partial_load_check
  import gvd_pkg::*;
#(
  parameter int FEXT_TAPS         = 1,
  parameter bit OPEN_GATE         = 1'b1,   // else the loaded flag is held at one
  parameter bit LOOKAHEAD_UNGATED = 1'b0,
  parameter bit HELPERS           = 1'b1
) (
  input  logic                                                                   clk,
  input  logic                                                                   rst_n,
  input  logic                                                                   smp_valid,
  input  logic                                                                   scan_en,
  input  logic [STATES-1:0][far_taps(FEXT_TAPS)-1:0][POINT_WIDTH-1:0]           survivor_recent,
  input  logic [PAIRS-1:0][AGGRESSORS-1:0][far_taps(FEXT_TAPS)-1:0][COEF_WIDTH-1:0] fext_far,
  input  logic [STATES-1:0][BRANCHES-1:0]                                       choice,
  input  logic [PAIRS-1:0][SAMPLE_WIDTH-1:0]                                     sample,
  input  logic [PAIRS-1:0][COEF_WIDTH-1:0]                                       isi_coef,
  input  logic [PAIRS-1:0][AGGRESSORS-1:0][near_taps(FEXT_TAPS)-1:0][COEF_WIDTH-1:0] fext_near,
  input  logic [STATES-1:0][POINT_WIDTH-1:0]                                     survivor_newest,
  input  logic [STATES-1:0][PAIRS-1:0][1:0]                                     survivor_a,
  input  logic [STATES-1:0][PAIRS-1:0][1:0]                                     survivor_b,
  input  logic [STATES-1:0][BRANCHES-1:0][PAIRS-1:0]                            branch_in_a
);

  localparam int WIDTH = partial_width(FEXT_TAPS);
  localparam int NEAR  = near_taps(FEXT_TAPS);

  logic                                                   reset_n;
  logic                                                   advance;
  logic                                                   clk_gated;
  logic                                                   clk_open;
  logic                                                   clk_partial;
  logic                                                   clk_lookahead;

  logic [STATES-1:0][PAIRS-1:0][WIDTH-1:0]                partial_original, partial_mutant;
  logic                                                   loaded_original, loaded_mutant;
  logic [PAIRS-1:0][COEF_WIDTH-1:0]                       isi_copy;
  logic [PAIRS-1:0][AGGRESSORS-1:0][NEAR-1:0][COEF_WIDTH-1:0] fext_copy;

  logic                                                   reset_seen_gated = 1'b0;
  logic                                                   reset_seen_open  = 1'b0;
  logic                                                   started;

  // TILE CONTROL
  // The tile's reset and advance come from registers on the core clock, and the scan enable is left free.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    advance <= smp_valid;
  end

  // CLOCK GATES
  // The tile's partial sum and look-ahead gates take the same enable and test pin, so one gate drives both here.
  gvd_clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (advance | !reset_n),
    .test_enable (scan_en),
    .gclk        (clk_gated)
  );

  gvd_clock_gate u_gate_open (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_open)
  );

  assign clk_partial   = OPEN_GATE ? clk_open : clk_gated;
  assign clk_lookahead = LOOKAHEAD_UNGATED ? clk_open : clk_gated;

  // PARTIAL SUMS
  gvd_partial_sum_probe #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_partial_original (
    .clk             (clk_gated),
    .rst_n           (reset_n),
    .survivor_recent (survivor_recent),
    .fext_far        (fext_far),
    .choice          (choice),
    .partial         (partial_original),
    .probe_loaded    (loaded_original)
  );

  if (OPEN_GATE) begin : g_open_gate
    gvd_partial_sum_probe #(
      .FEXT_TAPS (FEXT_TAPS)
    ) u_partial_mutant (
      .clk             (clk_partial),
      .rst_n           (reset_n),
      .survivor_recent (survivor_recent),
      .fext_far        (fext_far),
      .choice          (choice),
      .partial         (partial_mutant),
      .probe_loaded    (loaded_mutant)
    );
  end else begin : g_stuck_loaded
    gvd_partial_sum_loaded #(
      .FEXT_TAPS (FEXT_TAPS)
    ) u_partial_mutant (
      .clk             (clk_partial),
      .rst_n           (reset_n),
      .survivor_recent (survivor_recent),
      .fext_far        (fext_far),
      .choice          (choice),
      .partial         (partial_mutant),
      .probe_loaded    (loaded_mutant)
    );
  end

  // LOOK-AHEAD
  // Only its coefficient copies are judged here. The zero copy check covers its arithmetic.
  gvd_lookahead_probe #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_lookahead (
    .clk             (clk_lookahead),
    .rst_n           (reset_n),
    .sample          (sample),
    .isi_coef        (isi_coef),
    .fext_near       (fext_near),
    .partial         (partial_original),
    .survivor_newest (survivor_newest),
    .survivor_a      (survivor_a),
    .survivor_b      (survivor_b),
    .branch_in_a     (branch_in_a),
    .choice          (choice),
    .corrected       (),
    .symbol_sample   (),
    .probe_isi       (isi_copy),
    .probe_fext      (fext_copy)
  );

  // START
  // Judged once both clocks have carried a reset edge, as in every bench run.
  always_ff @(posedge clk_gated) begin
    if (!reset_n) begin
      reset_seen_gated <= 1'b1;
    end
  end

  always_ff @(posedge clk_open) begin
    if (!reset_n) begin
      reset_seen_open <= 1'b1;
    end
  end

  assign started = reset_seen_gated && reset_seen_open;

  // PROPERTIES
  // The two partial sums agree whenever the look-ahead's coefficient copies are not all zero. The helpers
  // make this inductive: until the first advance after a reset the copies keep their reset value, and a
  // partial sum that has loaded has loaded in the mutant as well.
  always_comb begin
    if (started) begin
      partial_match: assert (partial_original == partial_mutant || (isi_copy == '0 && fext_copy == '0));
      if (HELPERS) begin
        unloaded_copies_reset: assert (loaded_original || (isi_copy == '0 && fext_copy == '0));
        mutant_loaded: assert (!loaded_original || loaded_mutant);
      end
    end
  end

endmodule
