// Four-state check that the tile's valid flags are known from the first reset edge on, and STATUS after it.
`timescale 1ns/1ps
module reset_check_tile_tb;

  localparam real PERIOD = 0.800;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 64;
  localparam int READ_CYCLE = RESET_CYCLES + 2;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        dec_valid;
  logic [11:0] dec_symbol;
  logic        dat_valid;
  logic [7:0]  dat_byte;
  logic        cfg_rvalid;
  logic [15:0] cfg_rdata;
  logic [1:0]  cfg_status;
  logic [7:0]  scan_out;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // CHECK
  // The flags are registers with a synchronous reset, so they must be known after the first edge in reset.
  // A read of STATUS (0x01) follows the reset, and its response must be known and ok, with the clipped
  // flag (bit 1) clear: nothing has been sampled, so no LMS edge can have set it.
  int checked = 0;
  int unknown = 0;
  int responses = 0;
  int bad_responses = 0;
  logic [15:0] status_read = 'x;
  initial begin
    @(posedge clk_core);
    for (int cycle = 1; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle == RESET_CYCLES) rst_core_n = 1'b1;
      cfg_valid = cycle == READ_CYCLE;
      cfg_addr = cycle == READ_CYCLE ? 8'h01 : 8'h00;
      if ($isunknown({dec_valid, dat_valid, cfg_rvalid})) begin
        unknown++;
        $display("cycle %0d: dec_valid %b dat_valid %b cfg_rvalid %b", cycle, dec_valid, dat_valid, cfg_rvalid);
      end
      if (cfg_rvalid === 1'b1) begin
        responses++;
        status_read = cfg_rdata;
        if ($isunknown({cfg_rdata, cfg_status}) || cfg_status !== 2'b00 || cfg_rdata[1] !== 1'b0) begin
          bad_responses++;
          $display("cycle %0d: STATUS response data %h status %b", cycle, cfg_rdata, cfg_status);
        end
      end
      checked++;
    end
    if (unknown) begin
      $error("RESET CHECK FAIL gvd_tile: a valid flag was unknown in %0d of %0d cycles", unknown, checked);
    end
    if (responses != 1 || bad_responses) begin
      $error("RESET CHECK FAIL gvd_tile: the STATUS read after reset gave %0d responses, %0d of them unknown, not ok or with the clipped flag set (data %h)",
             responses, bad_responses, status_read);
    end
    if (!unknown && responses == 1 && !bad_responses) begin
      $display("RESET CHECK PASS gvd_tile: dec_valid, dat_valid and cfg_rvalid known in all %0d cycles, STATUS read %h after reset",
               checked, status_read);
    end
    $finish;
  end

endmodule
