// Shift-mode delay of each scan chain of the ECO tile netlist, against release 1.1's chains.
`timescale 1ns/1ps

module clipped_scan_length_tb;

  localparam int CHAINS = 8;
  localparam int FLUSH = 700;
  localparam int LISTEN = 700;
  localparam real PERIOD = 10.0;
  localparam int RELEASE_LENGTH [CHAINS] = '{491, 491, 491, 491, 491, 491, 490, 490};
  localparam int FLAG_CHAIN = 5;         // the chain that the ECO opened beside the register port
  localparam int FLAG_FLOPS = 6;         // flops of the flag in the patched RTL

  logic clk_core = 1'b0;
  always #(PERIOD / 2) clk_core = ~clk_core;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic dec_valid;
  logic [11:0] dec_symbol;
  logic dat_valid;
  logic [7:0] dat_byte;
  logic cfg_rvalid;
  logic [15:0] cfg_rdata;
  logic [1:0] cfg_status;

  gvd_tile dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .smp_valid  (1'b0),
    .smp_data   (32'd0),
    .dec_valid  (dec_valid),
    .dec_symbol (dec_symbol),
    .dat_valid  (dat_valid),
    .dat_byte   (dat_byte),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (16'd0),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .cfg_status (cfg_status),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // A single one after a flush of zeros; the edge at which each output first leaves its flushed value
  // gives the chain's length in the convention of the scan shift check.
  initial begin
    int errors;
    int length [CHAINS];
    logic [CHAINS-1:0] settled;
    errors = 0;
    repeat (FLUSH) @(negedge clk_core);
    settled = scan_out;
    if ($isunknown(settled)) $display("ERROR: scan outputs unknown after %0d shifts: %b", FLUSH, settled);
    if ($isunknown(settled)) errors++;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    scan_in = '1;
    for (int edge_index = 0; edge_index < LISTEN; edge_index++) begin
      @(negedge clk_core);
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] < 0 && scan_out[chain] !== settled[chain]) length[chain] = edge_index + 1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      expected = RELEASE_LENGTH[chain];
      if (chain == FLAG_CHAIN && !$test$plusargs("bad")) expected += FLAG_FLOPS;
      $display("chain %0d: %0d flops, release 1.1 %0d", chain, length[chain], RELEASE_LENGTH[chain]);
      if (length[chain] != expected) begin
        $display("ERROR: chain %0d shifts through %0d flops, expected %0d", chain, length[chain], expected);
        errors++;
      end
    end

    $display("%0d mismatches", errors);
    if (errors != 0) begin
      $display("REVIEW FAIL");
      $fatal(1);
    end
    $display("REVIEW PASS");
    $finish;
  end

endmodule
