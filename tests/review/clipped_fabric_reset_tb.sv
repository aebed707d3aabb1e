// A fabric reset that interrupts a STATUS read after the read has reached the tile.
`timescale 1ns/1ps

module clipped_fabric_reset_tb;

  localparam real CORE_PERIOD = 0.800;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int MAX_REPORTS = 10;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [7:0] smp_valid = '0;
  logic [255:0] smp_data = '0;
  logic [7:0] dec_valid;
  logic [95:0] dec_symbol;
  logic [7:0] dat_valid;
  logic [511:0] dat_data;
  logic cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic [71:0] scan_out;

  gvd_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .dec_valid     (dec_valid),
    .dec_symbol    (dec_symbol),
    .dat_valid     (dat_valid),
    .dat_data      (dat_data),
    .dat_ready     (8'hFF),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (1'b1),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // CONFIGURATION
  int responses = 0;
  always @(posedge clk_fabric) if (cfg_out_valid === 1'b1) responses++;

  task automatic request(input logic write, input logic [10:0] address, input logic [15:0] data,
                         output logic [31:0] response);
    @(negedge clk_fabric);
    while (cfg_in_ready !== 1'b1) @(negedge clk_fabric);
    cfg_in_valid = 1'b1;
    cfg_in_data = {1'b0, write, 3'd0, address, data};
    @(negedge clk_fabric);
    cfg_in_valid = 1'b0;
    while (cfg_out_valid !== 1'b1) @(negedge clk_fabric);
    response = cfg_out_data;
    @(negedge clk_fabric);
  endtask

  // SAMPLES FOR PORT 0
  task automatic send_samples(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk_core);
      smp_valid[0] = 1'b1;
      for (int k = 0; k < 4; k++) smp_data[8 * k +: 8] = 8'(32 * (int'($urandom_range(4)) - 2) + int'($urandom_range(16)) - 8);
    end
    @(negedge clk_core);
    smp_valid[0] = 1'b0;
  endtask

  initial begin
    logic [31:0] response;
    int answered_before;

    repeat (20) @(negedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;

    // Every term of port 0 at +511, so that S saturates wherever the lag-2 levels sum to 4 or more.
    for (int k = 0; k < 4; k++) request(1'b1, 11'(11'h010 + k), 16'd511, response);
    for (int k = 0; k < 4; k++)
      for (int q = 0; q < 4; q++)
        if (q != k) request(1'b1, 11'(11'h040 + 16 * k + 4 * q), 16'd511, response);
    for (int round = 0; round < 20 && dut.u_tile0.u_registers.clipped !== 1'b1; round++) send_samples(100);
    repeat (10) @(negedge clk_core);
    if (dut.u_tile0.u_registers.clipped !== 1'b1) report("the flag never set, so the case proves nothing");

    // With no more samples no LMS edge can set the flag again. The read reaches the tile, and the
    // fabric reset falls in the cycle in which the tile takes it.
    @(negedge clk_fabric);
    while (cfg_in_ready !== 1'b1) @(negedge clk_fabric);
    answered_before = responses;
    cfg_in_valid = 1'b1;
    cfg_in_data = {2'b00, 3'd0, 11'h001, 16'h0000};
    @(negedge clk_fabric);
    cfg_in_valid = 1'b0;
    wait (dut.u_tile0.cfg_valid === 1'b1);
    rst_fabric_n = 1'b0;
    repeat (10) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (12) @(negedge clk_fabric);
    if (responses != answered_before) report("the interrupted read was answered");
    if (dut.u_tile0.u_registers.clipped !== 1'b0) report("the interrupted read did not clear the flag");

    // The next STATUS read no longer shows the saturation, which no response has reported.
    request(1'b0, 11'h001, 16'h0000, response);
    $display("STATUS after the interrupted read: response %08h", response);
    if (response[31:30] !== 2'b00 || response[0] !== 1'b1)
      report($sformatf("STATUS read answered %08h", response));
    if (response[1] !== ($test$plusargs("bad") ? 1'b1 : 1'b0))
      report($sformatf("clipped reads %b after the interrupted read", response[1]));

    $display("%0d mismatches", errors);
    if (errors != 0) begin
      $display("REVIEW FAIL");
      $fatal(1);
    end
    $display("REVIEW PASS");
    $finish;
  end

endmodule
