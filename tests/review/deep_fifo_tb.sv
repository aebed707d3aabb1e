// Receive FIFO at its built depth, filled to the drop point and streamed through many pointer wraps.
`timescale 1ns/1ps

module deep_fifo_tb;

  parameter int DEPTH = 128;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam real CORE_HALF = 0.400;
  localparam real FABRIC_HALF = 1.250;
  localparam int STREAM_WORDS = 3000;
  localparam int MAX_REPORTS = 20;

  // CLOCKS
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;

  initial forever #(CORE_HALF) write_clk = ~write_clk;
  initial begin
    #0.37;
    forever #(FABRIC_HALF) read_clk = ~read_clk;
  end

  // DUT
  logic        decoded_rst_n = 1'b0;
  logic        write_rst_n = 1'b0;
  logic        write_clear_n = 1'b0;
  logic        byte_valid = 1'b0;
  logic [7:0]  byte_data = '0;
  logic        overflow_event;
  logic        read_rst_n = 1'b0;
  logic        output_rst_n = 1'b0;
  logic        dat_valid;
  logic [63:0] dat_data;
  logic        dat_ready = 1'b0;

  gvd_fifo #(.DEPTH(DEPTH)) dut (
    .write_clk      (write_clk),
    .decoded_rst_n  (decoded_rst_n),
    .write_rst_n    (write_rst_n),
    .write_clear_n  (write_clear_n),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .overflow_event (overflow_event),
    .read_clk       (read_clk),
    .read_rst_n     (read_rst_n),
    .output_rst_n   (output_rst_n),
    .dat_valid      (dat_valid),
    .dat_data       (dat_data),
    .dat_ready      (dat_ready)
  );

  // REPORTING
  int errors = 0;
  logic bad;                                   // bad input: one kept word is expected one too early

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // WORDS
  // Word n carries bytes 8n to 8n+7 of a running count, so order and wholeness show in every word.
  function automatic logic [63:0] word_of(input int n);
    for (int b = 0; b < 8; b++) word_of[8 * b +: 8] = 8'(8 * n + b);
  endfunction

  int generated = 0;
  int offered_bytes = 0;
  int kept = 0;
  int dropped = 0;
  int first_drop = -1;
  int first_after_drop = -1;
  int delivered = 0;
  int words_judged = 0;                        // words whose byte 0 was judged
  int expected [$];
  int overflow_expected = 0;
  int min_true_unread_at_drop = 1000;
  int wraps_128 = 0;
  int wraps_256 = 0;
  int full_at_128 = 0;
  logic stream_on = 1'b0;
  int ready_percent = 0;

  // WRITE SIDE
  // Byte 0 of each word is judged where the DUT judges it: decoded_valid at lane 0.
  always @(negedge write_clk) begin
    int unread_sync;
    int unread_true;
    if (write_rst_n === 1'b1 && dut.decoded_valid === 1'b1 && dut.lane === 3'd0) begin
      unread_sync = int'(POINTER_BITS'(dut.write_pointer - dut.read_pointer_sync));
      unread_true = int'(POINTER_BITS'(dut.write_pointer - dut.read_pointer));
      if (unread_true > DEPTH) report($sformatf("%0d unread words in a %0d-word FIFO", unread_true, DEPTH));
      if (dut.full === 1'b1) begin
        if (unread_sync != DEPTH) report($sformatf("full with %0d unread by the synchronized pointer", unread_sync));
        dropped++;
        if (first_drop < 0) first_drop = words_judged;
        if (unread_true < min_true_unread_at_drop) min_true_unread_at_drop = unread_true;
        overflow_expected = 1;
      end else begin
        if (unread_sync >= DEPTH) report($sformatf("word written with %0d unread", unread_sync));
        if (unread_sync == DEPTH - 1) full_at_128++;
        kept++;
        if (dropped > 0 && first_after_drop < 0) first_after_drop = kept;
        expected.push_back(words_judged);
        overflow_expected = 0;
      end
      if (dut.decoded_byte !== 8'(8 * words_judged)) report($sformatf("byte %02h at lane 0 of word %0d", dut.decoded_byte, words_judged));
      words_judged++;
    end else if (overflow_expected == 1) begin
      overflow_expected = 2;
    end
  end

  always @(posedge write_clk) begin
    #0.05;
    if (overflow_expected == 1 && overflow_event !== 1'b1) report("no overflow event after a dropped word");
    if (overflow_expected == 0 && overflow_event === 1'b1 && write_rst_n === 1'b1) report("overflow event without a drop");
  end

  always @(posedge write_clk) begin
    #0.1;
    if (stream_on && generated < STREAM_WORDS && $urandom_range(99) < 92) begin
      byte_valid = 1'b1;
      byte_data = 8'(offered_bytes);
      offered_bytes++;
      if (offered_bytes % 8 == 0) generated++;
    end else begin
      byte_valid = 1'b0;
    end
  end

  // READ SIDE
  always @(posedge read_clk) begin
    if (dat_valid === 1'b1 && dat_ready === 1'b1) begin
      if (expected.size() == 0) report($sformatf("word %016h delivered, none expected", dat_data));
      else begin
        int n;
        n = expected.pop_front();
        if (bad && delivered == 100) n++;
        if (dat_data !== word_of(n)) report($sformatf("word %016h delivered, word %0d (%016h) expected", dat_data, n, word_of(n)));
      end
      delivered++;
    end
    #0.1;
    dat_ready = $urandom_range(99) < ready_percent;
  end

  // GRAY POINTERS AND WRAPS
  logic [POINTER_BITS-1:0] write_gray_last = '0;
  logic [POINTER_BITS-1:0] read_gray_last = '0;
  logic [POINTER_BITS-1:0] write_pointer_last = '0;

  always @(dut.write_gray) begin
    if ($countones(dut.write_gray ^ write_gray_last) > 1 && read_rst_n === 1'b1)
      report($sformatf("write pointer Gray %02h to %02h", write_gray_last, dut.write_gray));
    write_gray_last = dut.write_gray;
  end

  always @(dut.read_gray) begin
    if ($countones(dut.read_gray ^ read_gray_last) > 1 && write_rst_n === 1'b1)
      report($sformatf("read pointer Gray %02h to %02h", read_gray_last, dut.read_gray));
    read_gray_last = dut.read_gray;
  end

  always @(dut.write_pointer) begin
    if (write_pointer_last == POINTER_BITS'(DEPTH - 1) && dut.write_pointer == POINTER_BITS'(DEPTH)) wraps_128++;
    if (write_pointer_last == POINTER_BITS'(2 * DEPTH - 1) && dut.write_pointer == 0) wraps_256++;
    write_pointer_last = dut.write_pointer;
  end

  // RUN
  task automatic core_edges(input int count);
    repeat (count) @(posedge write_clk);
  endtask

  initial begin
    bad = $test$plusargs("bad");
    void'($urandom(7));
    core_edges(10);
    #0.1;
    decoded_rst_n = 1'b1;
    write_rst_n = 1'b1;
    write_clear_n = 1'b1;
    read_rst_n = 1'b1;
    output_rst_n = 1'b1;
    core_edges(10);

    // Fill from empty with dat_ready low: 129 words kept, the 130th dropped whole.
    ready_percent = 0;
    stream_on = 1'b1;
    wait (generated >= DEPTH + 12);
    stream_on = 1'b0;
    core_edges(40);
    $display("fill: %0d words kept, %0d dropped, first dropped word %0d", kept, dropped, first_drop);
    if (kept != DEPTH + 1) report($sformatf("%0d words kept with dat_ready low, %0d expected", kept, DEPTH + 1));
    if (first_drop != DEPTH + 1) report($sformatf("first dropped word %0d, word %0d expected", first_drop, DEPTH + 1));

    // Release and restart: the first word whose byte 0 sees space is kept whole.
    ready_percent = 100;
    stream_on = 1'b1;
    wait (generated >= DEPTH + 40);
    stream_on = 1'b0;
    core_edges(1500);
    if (expected.size() != 0) report($sformatf("%0d kept words never delivered", expected.size()));

    // Stream through many wraps under changing back-pressure, overflowing now and then.
    stream_on = 1'b1;
    while (generated < STREAM_WORDS) begin
      ready_percent = $urandom_range(3) == 0 ? 0 : 40 + $urandom_range(60);
      core_edges(200 + $urandom_range(1200));
    end
    stream_on = 1'b0;
    ready_percent = 100;
    core_edges(2000);
    if (expected.size() != 0) report($sformatf("%0d kept words never delivered", expected.size()));

    $display("%0d words, %0d kept, %0d dropped, %0d delivered, wraps at %0d: %0d, at %0d: %0d",
             generated, kept, dropped, delivered, DEPTH, wraps_128, 2 * DEPTH, wraps_256);
    $display("writes at %0d unread: %0d, least true unread count at a drop: %0d", DEPTH - 1, full_at_128,
             min_true_unread_at_drop);
    if (wraps_256 < 2 || dropped < 20 || full_at_128 == 0) report("too little coverage to judge");
    if (errors != 0) begin
      $display("REVIEW FAIL");
      $fatal(1);
    end
    $display("REVIEW PASS");
    $finish;
  end

endmodule
