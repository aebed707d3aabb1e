// STATUS reads placed one edge before, at and after a single saturation of the LMS estimate.
`timescale 1ns/1ps

module clipped_read_meets_event_tb;

  localparam int MAX_REPORTS = 10;

  logic clk_core = 1'b0;
  initial forever #0.4445 clk_core = ~clk_core;

  logic rst_core_n;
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

  // SATURATION OF THE NEXT LMS EDGE
  // Between samples the history and the coefficients hold, so the sums seen in a gap are those of the
  // next advance.
  logic [3:0] pair_saturates;
  logic next_saturates;
  for (genvar p = 0; p < 4; p++) begin : g_sum
    assign pair_saturates[p] = $signed(dut.u_lms.g_pair[p].estimate) < -2048 || $signed(dut.u_lms.g_pair[p].estimate) > 2047;
  end
  assign next_saturates = |pair_saturates;

  // REGISTER ACCESS
  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    @(negedge clk_core);
    if (cfg_rvalid !== 1'b1 || cfg_status !== 2'b00) report($sformatf("write of %02h refused", address));
  endtask

  // A STATUS read presented from the current negedge, so that it is taken at the next edge; the
  // response is collected two edges later.
  task automatic read_status(output logic [15:0] value);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 8'h01;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    smp_valid = 1'b0;
    @(negedge clk_core);
    value = cfg_rdata;
    if (cfg_rvalid !== 1'b1 || cfg_status !== 2'b00 || $isunknown(cfg_rdata))
      report($sformatf("STATUS read answered valid %b status %b data %04h", cfg_rvalid, cfg_status, cfg_rdata));
  endtask

  task automatic send_sample();
    @(negedge clk_core);
    smp_valid = 1'b1;
    for (int p = 0; p < 4; p++) smp_data[8 * p +: 8] = 8'(32 * (int'($urandom_range(4)) - 2) + int'($urandom_range(16)) - 8);
    @(negedge clk_core);
    smp_valid = 1'b0;
    repeat (2) @(negedge clk_core);
  endtask

  // Samples until the next LMS edge will saturate, with the flag cleared and no other saturation pending.
  task automatic prepare();
    logic [15:0] value;
    do begin
      send_sample();
    end while (!next_saturates);
    @(negedge clk_core);
    read_status(value);
    @(negedge clk_core);
    read_status(value);
    if (value[1] !== 1'b0) report("flag still set after two reads with no LMS edge between");
  endtask

  // The read's access cycle begins at edge e + offset, where e is the LMS edge of the saturation.
  // The sample is taken at e - 1 and the request at e + offset.
  task automatic trial(input int offset, input logic expected_first, input logic expected_second);
    logic [15:0] first;
    logic [15:0] second;
    prepare();
    @(negedge clk_core);
    smp_valid = 1'b1;
    for (int p = 0; p < 4; p++) smp_data[8 * p +: 8] = 8'(32 * (int'($urandom_range(4)) - 2));
    repeat (offset + 1) begin
      @(negedge clk_core);
      smp_valid = 1'b0;
    end
    read_status(first);
    repeat (3) @(negedge clk_core);
    read_status(second);
    $display("access cycle at e%+0d: first read %04h, next read %04h", offset, first, second);
    if (first[1] !== expected_first || second[1] !== expected_second)
      report($sformatf("access cycle at e%+0d: reads gave clipped %b then %b, expected %b then %b",
                       offset, first[1], second[1], expected_first, expected_second));
    if (first[0] !== 1'b1) report("filled is 0 after the fill");
  endtask

  initial begin
    logic bad;
    bad = $test$plusargs("bad");
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;

    // Every term at +511, adaptation off: S is 511 times the sum of the lag-2 levels, plus 8.
    for (int p = 0; p < 4; p++) write_register(8'(8'h10 + p), 16'd511);
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++)
        if (q != p) write_register(8'(8'h40 + 16 * p + 4 * q), 16'd511);
    for (int n = 0; n < 20; n++) send_sample();

    // A read in the cycle that the LMS edge ends, and in the cycle that it begins, returns the old flag
    // and the next read returns 1. From one edge later the read returns 1 and clears it.
    trial(-1, 1'b0, 1'b1);
    trial(0, 1'b0, 1'b1);
    trial(1, bad ? 1'b0 : 1'b1, 1'b0);
    trial(2, 1'b1, 1'b0);

    $display("%0d mismatches", errors);
    if (errors != 0) begin
      $display("REVIEW FAIL");
      $fatal(1);
    end
    $display("REVIEW PASS");
    $finish;
  end

endmodule
