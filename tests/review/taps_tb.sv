// Tile at any FEXT_TAPS value against the reference model's outputs in every cycle.
`timescale 1ns/1ps

module taps_tb;

  parameter int TAPS = 1;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_REPORTS = 10;

  typedef struct packed {
    logic        rst_n;
    logic        smp_valid;
    logic [31:0] smp_data;
    logic        cfg_valid;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [15:0] cfg_wdata;
    logic        sent_known;
    logic [7:0]  sent_byte;
    logic        dec_valid;
    logic [11:0] dec_symbol;
    logic        dat_valid;
    logic [7:0]  dat_byte;
    logic        cfg_rvalid;
    logic [15:0] cfg_rdata;
    logic [1:0]  cfg_status;
    logic [17:0] spare;
  } record_t;

  logic [127:0] records [MAX_RECORDS];
  string case_file;
  int cycles;
  int errors = 0;
  int outputs_seen = 0;
  int data_check_from;                     // first cycle whose decoded byte must equal the sent one
  int data_errors_allowed;
  int data_checked = 0;
  int data_errors = 0;
  logic sent_known [$];
  logic [7:0] sent_byte [$];
  logic corrupt;                           // bad input: one expected decision is altered

  // CLOCK AND DUT
  logic clk_core = 1'b0;
  initial forever #0.4445 clk_core = ~clk_core;

  logic rst_core_n = 1'b0;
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

  gvd_tile #(.FEXT_TAPS(TAPS)) dut (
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

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %s", text);
  endfunction

  task automatic apply(input record_t entry);
    rst_core_n = entry.rst_n;
    smp_valid = entry.smp_valid;
    smp_data = entry.smp_data;
    cfg_valid = entry.cfg_valid;
    cfg_write = entry.cfg_write;
    cfg_addr = entry.cfg_addr;
    cfg_wdata = entry.cfg_wdata;
  endtask

  // RUN
  initial begin
    record_t current;
    logic [11:0] expected_symbol;
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("REVIEW FAIL no +case= given");
      $fatal(1);
    end
    corrupt = $test$plusargs("bad");
    foreach (records[i]) records[i] = '0;
    $readmemh(case_file, records);
    cycles = int'(records[0][127:96]);
    data_check_from = int'(records[0][95:64]);
    data_errors_allowed = int'(records[0][63:32]);
    if (cycles == 0 || cycles >= MAX_RECORDS) begin
      $display("REVIEW FAIL %s holds no usable cycle count", case_file);
      $fatal(1);
    end

    apply(record_t'(records[1]));
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      current = record_t'(records[cycle]);
      expected_symbol = current.dec_symbol;
      if (corrupt && current.dec_valid && outputs_seen == 100) expected_symbol = ~expected_symbol;
      if (current.dec_valid) outputs_seen++;
      if (dec_valid !== current.dec_valid || dat_valid !== current.dat_valid ||
          dec_symbol !== expected_symbol || dat_byte !== current.dat_byte)
        report($sformatf("cycle %0d: valid %b/%b symbol %03h byte %02h, model %b/%b %03h %02h",
                         cycle, dec_valid, dat_valid, dec_symbol, dat_byte,
                         current.dec_valid, current.dat_valid, expected_symbol, current.dat_byte));
      if (cfg_rvalid !== current.cfg_rvalid || cfg_rdata !== current.cfg_rdata || cfg_status !== current.cfg_status)
        report($sformatf("cycle %0d: register port %b %04h %0d, model %b %04h %0d", cycle,
                         cfg_rvalid, cfg_rdata, cfg_status, current.cfg_rvalid, current.cfg_rdata, current.cfg_status));

      // Sent bytes, in sample order since the last reset
      if (!current.rst_n) begin
        sent_known.delete();
        sent_byte.delete();
      end else begin
        if (dat_valid === 1'b1 && sent_known.size() > 0) begin
          if (sent_known[0] && data_check_from != 0 && cycle >= data_check_from) begin
            data_checked++;
            if (dat_byte !== sent_byte[0]) data_errors++;
          end
          void'(sent_known.pop_front());
          void'(sent_byte.pop_front());
        end
        if (current.smp_valid) begin
          sent_known.push_back(current.sent_known);
          sent_byte.push_back(current.sent_byte);
        end
      end
      if (cycle < cycles) apply(record_t'(records[cycle + 1]));
    end

    if (data_check_from != 0) begin
      $display("decoded bytes against sent bytes: %0d errors in %0d", data_errors, data_checked);
      if (data_checked == 0 || data_errors > data_errors_allowed)
        report($sformatf("%0d decoding errors in %0d bytes, %0d allowed", data_errors, data_checked, data_errors_allowed));
    end

    $display("FEXT_TAPS %0d, %s: %0d cycles, %0d outputs, %0d mismatches", TAPS, case_file, cycles, outputs_seen, errors);
    if (outputs_seen < 200) report("fewer than 200 outputs checked");
    if (errors != 0) begin
      $display("REVIEW FAIL");
      $fatal(1);
    end
    $display("REVIEW PASS");
    $finish;
  end

endmodule
