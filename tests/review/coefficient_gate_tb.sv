// Shared coefficient clock gate of the tile: reset and writes during a stall, and no update without an advance.
`timescale 1ns/1ps

module coefficient_gate_tb;

  localparam int MAX_REPORTS = 10;

  logic clk_core = 1'b0;
  initial forever #0.4445 clk_core = ~clk_core;

  logic rst_core_n;                        // left unknown until the first reset, as at power-up
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic dec_valid;
  logic [11:0] dec_symbol;
  logic dat_valid;
  logic [7:0] dat_byte;
  logic cfg_rvalid;
  logic [15:0] cfg_rdata;
  logic [1:0] cfg_status;
  logic [7:0] scan_out;

  gvd_tile dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .dec_valid  (dec_valid),
    .dec_symbol (dec_symbol),
    .dat_valid  (dat_valid),
    .dat_byte   (dat_byte),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .cfg_status (cfg_status),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  int errors = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // REGISTER ACCESS
  // A request is applied for one cycle and its response is checked two cycles later.
  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data,
                        input logic [15:0] expected);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    @(negedge clk_core);
    if (cfg_rvalid !== 1'b1 || cfg_status !== 2'b00 || cfg_rdata !== expected)
      report($sformatf("%s 0x%02h answered valid %b status %0d data %04h, expected ok %04h",
                       write ? "write" : "read", address, cfg_rvalid, cfg_status, cfg_rdata, expected));
  endtask

  function automatic logic [7:0] fext_address(input int victim, input int index);
    int aggressor;
    aggressor = index < victim ? index : index + 1;
    return 8'(8'h40 + 16 * victim + 4 * aggressor);
  endfunction

  // STATE PROBES
  logic [3:0][9:0] isi_now;
  logic [3:0][2:0][9:0] fext_now;
  assign isi_now = dut.u_coefficients.isi_coef;
  assign fext_now = dut.u_coefficients.fext_coef;

  // Registers behind the advance gates and the coefficient gate; all must be known after a reset
  // taken while no sample arrives.
  function automatic void check_known(input string when);
    if ($isunknown(dut.u_coefficients.isi_coef) || $isunknown(dut.u_coefficients.fext_coef))
      report({when, ": coefficients unknown"});
    if ($isunknown(dut.u_lookahead.isi_copy) || $isunknown(dut.u_lookahead.fext_copy) ||
        $isunknown(dut.u_lookahead.corrected) || $isunknown(dut.u_lookahead.symbol_sample))
      report({when, ": look-ahead registers unknown"});
    if ($isunknown(dut.u_metric.candidate_metric) || $isunknown(dut.u_acs.metric))
      report({when, ": candidates or metrics unknown"});
    if ($isunknown(dut.u_survivor.newest) || $isunknown(dut.u_survivor.earlier) || $isunknown(dut.u_survivor.decided))
      report({when, ": survivors unknown"});
    if ($isunknown(dut.u_lms.sample_line) || $isunknown(dut.u_lms.history) || $isunknown(dut.u_lms.error_sign))
      report({when, ": LMS registers unknown"});
    if ($isunknown(dut.input_sample) || $isunknown(dut.u_output.fill_count) || $isunknown(dut.u_output.dec_symbol))
      report({when, ": input or output registers unknown"});
  endfunction

  // SAMPLES
  // Random PAM5 points with lag-2 ISI and a little noise, so that the LMS signs are mostly nonzero.
  logic [3:0][7:0] previous [2];
  task automatic send_samples(input int count);
    logic [3:0][7:0] word;
    int level;
    int value;
    for (int n = 0; n < count; n++) begin
      for (int p = 0; p < 4; p++) begin
        level = $urandom_range(4) - 2;
        value = 32 * level + $signed(previous[1][p]) / 4 + $urandom_range(6) - 3;
        if (value > 127) value = 127;
        if (value < -128) value = -128;
        word[p] = 8'(value);
      end
      previous[1] = previous[0];
      previous[0] = word;
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_data = word;
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
  endtask

  // RUN
  initial begin
    logic [3:0][9:0] isi_held;
    logic [3:0][2:0][9:0] fext_held;
    logic [15:0] written;
    logic [15:0] expected;
    previous[0] = '0;
    previous[1] = '0;
    written = $test$plusargs("bad") ? 16'h0124 : 16'h0123;

    // Power-up reset with no sample: only the reset term opens the gates.
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    check_known("after the power-up reset");
    access(1'b0, 8'h00, '0, 16'h0010);

    // Distinct coefficients, then adaptation at the largest step
    for (int p = 0; p < 4; p++) access(1'b1, 8'(8'h10 + p), 16'(40 + 7 * p), 16'(40 + 7 * p));
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 3; r++)
        access(1'b1, fext_address(p, r), 16'(-20 - 5 * (3 * p + r)), 16'(-20 - 5 * (3 * p + r)));
    access(1'b1, 8'h00, 16'h00F1, 16'h00F1);
    send_samples(300);
    repeat (3) @(negedge clk_core);

    // A stall with adaptation on and nonzero error signs: a write opens the shared gate, and only
    // its own coefficient may change.
    if (dut.u_lms.error_sign == '0) report("every error sign is zero, so the stall proves nothing");
    isi_held = isi_now;
    fext_held = fext_now;
    access(1'b1, 8'h12, 16'h0123, 16'h0123);
    repeat (6) @(negedge clk_core);
    expected = written;
    if (16'(signed'(isi_now[2])) !== expected)
      report($sformatf("ISI2 holds %03h after a write of %04h in a stall", isi_now[2], expected));
    for (int p = 0; p < 4; p++)
      if (p != 2 && isi_now[p] !== isi_held[p])
        report($sformatf("ISI%0d moved from %03h to %03h without an advance", p, isi_held[p], isi_now[p]));
    if (fext_now !== fext_held) report("a FEXT coefficient moved without an advance");
    for (int p = 0; p < 4; p++)
      access(1'b0, 8'(8'h10 + p), '0, p == 2 ? expected : 16'(signed'(isi_held[p])));

    // One advance must then move some coefficient, or the stall above tested nothing.
    isi_held = isi_now;
    fext_held = fext_now;
    send_samples(1);
    repeat (3) @(negedge clk_core);
    if (isi_now === isi_held && fext_now === fext_held)
      report("no coefficient moved at the advance after the stall");

    // A core reset in the middle of a stall returns every coefficient and CTRL.
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);
    check_known("after a reset in a stall");
    if (isi_now !== '0 || fext_now !== '0) report("coefficients not 0 after a reset in a stall");
    access(1'b0, 8'h00, '0, 16'h0010);
    for (int p = 0; p < 4; p++) access(1'b0, 8'(8'h10 + p), '0, 16'h0000);
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 3; r++) access(1'b0, fext_address(p, r), '0, 16'h0000);

    $display("%0d mismatches", errors);
    if (errors != 0) begin
      $display("REVIEW FAIL");
      $fatal(1);
    end
    $display("REVIEW PASS");
    $finish;
  end

endmodule
