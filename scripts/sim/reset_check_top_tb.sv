// Four-state check that the top's valid and ready flags are known once both resets have acted, and STATUS after them.
`timescale 1ns/1ps
module reset_check_top_tb;

  localparam real CORE_PERIOD = 0.800;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 16;      // clk_fabric cycles with both resets low
  localparam int SETTLE_CYCLES = 8;      // for the synchronizers and the registered distribution
  localparam int RUN_CYCLES = 96;
  localparam int READ_START = RESET_CYCLES + 4;
  localparam int HANDSHAKE_CYCLES = 64;  // clk_fabric cycles allowed for a request or a response to move

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [7:0]   smp_valid = '0;
  logic [255:0] smp_data = '0;
  logic [7:0]   dat_ready = '1;
  logic         cfg_in_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;

  logic [7:0]   dec_valid;
  logic [95:0]  dec_symbol;
  logic [7:0]   dat_valid;
  logic [511:0] dat_data;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic [71:0]  scan_out;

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
    .dat_ready     (dat_ready),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  // STATUS READS
  // After both resets each port's STATUS (0x001) is read through the configuration stream, one port at a
  // time. The response must be known and ok, with the clipped flag (bit 1) clear: nothing has been
  // sampled, so no LMS edge can have set it. cfg_out_ready is held high, so a response moves at the edge
  // after it is seen.
  int reads = 0;
  int bad_reads = 0;
  bit reads_done = 1'b0;
  initial begin
    repeat (READ_START + 1) @(negedge clk_fabric);
    for (int port = 0; port < 8; port++) begin
      int waited;
      logic [15:0] header;                // op, port and address of the response
      header = {2'b00, 3'(port), 11'h001};
      cfg_in_data = {header, 16'h0000};
      cfg_in_valid = 1'b1;
      waited = 0;
      while (cfg_in_ready !== 1'b1 && waited < HANDSHAKE_CYCLES) begin
        @(negedge clk_fabric);
        waited++;
      end
      @(negedge clk_fabric);
      cfg_in_valid = 1'b0;
      if (waited == HANDSHAKE_CYCLES) begin
        bad_reads++;
        $display("port %0d: the STATUS read was not taken, cfg_in_ready %b", port, cfg_in_ready);
        continue;
      end
      waited = 0;
      while (cfg_out_valid !== 1'b1 && waited < HANDSHAKE_CYCLES) begin
        @(negedge clk_fabric);
        waited++;
      end
      if (waited == HANDSHAKE_CYCLES) begin
        bad_reads++;
        $display("port %0d: no response to the STATUS read, cfg_out_valid %b", port, cfg_out_valid);
        continue;
      end
      reads++;
      if ($isunknown(cfg_out_data) || cfg_out_data[31:16] !== header || cfg_out_data[1] !== 1'b0) begin
        bad_reads++;
        $display("port %0d: STATUS response %h, expected %h with bit 1 clear", port, cfg_out_data, {header, 16'h0000});
      end
      @(negedge clk_fabric);
    end
    reads_done = 1'b1;
  end

  // CHECK
  // Sampled on clk_fabric falling edges, from SETTLE_CYCLES into the reset to RUN_CYCLES after it.
  int checked = 0;
  int unknown = 0;
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk_fabric);
      if (cycle == RESET_CYCLES) begin
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
      end
      if (cycle < SETTLE_CYCLES) continue;
      if ($isunknown({dec_valid, dat_valid, cfg_in_ready, cfg_out_valid})) begin
        unknown++;
        $display("fabric cycle %0d: dec_valid %b dat_valid %b cfg_in_ready %b cfg_out_valid %b",
                 cycle, dec_valid, dat_valid, cfg_in_ready, cfg_out_valid);
      end
      checked++;
    end
    wait (reads_done);
    if (unknown) begin
      $error("RESET CHECK FAIL gvd_top: a valid or ready flag was unknown in %0d of %0d cycles", unknown, checked);
    end
    if (bad_reads) begin
      $error("RESET CHECK FAIL gvd_top: the STATUS read after reset failed at %0d of 8 ports, unknown, not ok or with the clipped flag set",
             bad_reads);
    end
    if (!unknown && !bad_reads) begin
      $display("RESET CHECK PASS gvd_top: dec_valid, dat_valid, cfg_in_ready and cfg_out_valid known in all %0d cycles, STATUS of ports 0 to 7 read known with bit 1 clear",
               checked);
    end
    $finish;
  end

endmodule
