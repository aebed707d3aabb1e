// Power-up of the tile from unknown state, with a one-cycle reset and a STATUS read at once after it.
`timescale 1ns/1ps

module clipped_unreset_tb;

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

  // RUN
  // Nothing is driven known before the reset, so every register starts unknown as at power-up.
  initial begin
    logic [15:0] value;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    cfg_valid = 1'b1;
    cfg_addr = 8'h01;

    // One reset edge has passed. The saturation flops have no reset and still hold the unknown
    // tests of the cycle before it, while every flop of the flag's own path is known.
    $display("after the reset edge: saturation flops %b, LMS edge %b, clipped %b",
             dut.u_registers.saturated_seen, dut.u_registers.lms_edge, dut.u_registers.clipped);
    if ($test$plusargs("bad") ? $isunknown(dut.u_registers.saturated_seen) : !$isunknown(dut.u_registers.saturated_seen))
      report("the saturation flops are not as expected after one reset edge");
    if ($isunknown({dut.u_registers.lms_edge, dut.u_registers.clipped})) report("the flag's path is unknown after the reset edge");

    @(negedge clk_core);
    cfg_valid = 1'b0;
    @(negedge clk_core);
    if (cfg_rvalid !== 1'b1 || cfg_status !== 2'b00 || cfg_rdata !== 16'h0000)
      report($sformatf("first STATUS read after the reset answered valid %b status %b data %04h",
                       cfg_rvalid, cfg_status, cfg_rdata));
    if ($isunknown(dut.u_registers.saturated_seen)) report("the saturation flops are unknown two edges after the reset");

    // Through the fill and beyond, with samples, the flag stays known.
    for (int n = 0; n < 40; n++) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_data = 32'h40C04040;
      if ($isunknown(dut.u_registers.clipped)) report("the flag is unknown during the fill");
    end
    @(negedge clk_core);
    smp_valid = 1'b0;

    $display("%0d mismatches", errors);
    if (errors != 0) begin
      $display("REVIEW FAIL");
      $fatal(1);
    end
    $display("REVIEW PASS");
    $finish;
  end

endmodule
