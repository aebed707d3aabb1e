// Top under random resets of either clock domain, back-pressure and configuration traffic, with its crossings watched.
`timescale 1ns/1ps

// Gray pointers of one FIFO: a pointer may change more than one bit only while its receiving end is
// held in reset.
module reset_stress_fifo_watch #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] write_gray,
  input  logic [WIDTH-1:0] read_gray,
  input  logic             write_rst_n,  // receiving end of read_gray
  input  logic             read_rst_n,   // receiving end of write_gray
  output int               faults
);

  logic [WIDTH-1:0] write_last = '0;
  logic [WIDTH-1:0] read_last = '0;

  initial faults = 0;

  always @(write_gray) begin
    if (!$isunknown(write_gray) && !$isunknown(write_last) && $countones(write_gray ^ write_last) > 1 && read_rst_n !== 1'b0) begin
      faults++;
      $display("ERROR %0t: write pointer %02h to %02h while the read side runs", $realtime, write_last, write_gray);
    end
    write_last = write_gray;
  end

  always @(read_gray) begin
    if (!$isunknown(read_gray) && !$isunknown(read_last) && $countones(read_gray ^ read_last) > 1 && write_rst_n !== 1'b0) begin
      faults++;
      $display("ERROR %0t: read pointer %02h to %02h while the write side runs", $realtime, read_last, read_gray);
    end
    read_last = read_gray;
  end

endmodule

module reset_stress_tb;

  localparam int PORTS = 8;
  localparam int FIFO_DEPTH = 128;             // words of each receive FIFO
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam real CORE_PERIOD = 0.800;
  localparam real CROSSING_BOUND = 0.800;      // the constraints' bound on every crossing path
  localparam int RESETS = 30;
  // Traffic between resets lasts up to 3 us, so that at 90% sample valid a write pointer can pass
  // twice the depth and wrap whole, and a FIFO under dat_ready low can fill and overflow first.
  localparam int GAP_MIN_NS = 400;
  localparam int GAP_MAX_NS = 3000;
  localparam int MAX_REPORTS = 30;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ADDRESS = 2'b01;
  localparam logic [1:0] STATUS_RANGE = 2'b10;
  localparam logic [1:0] STATUS_RESET = 2'b11;

  // CLOCKS
  // The fabric clock gets a random phase and a frequency offset of up to 0.1%, so that its edges
  // sweep across the core clock's.
  int seed = 1;
  real fabric_half = 1.25;
  real fabric_phase = 0.3;
  real start_delay;                            // reset-start delay of the read side, see below
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fabric_phase = $urandom_range(2499) / 1000.0;
    fabric_half = 1.25 * (1.0 + (int'($urandom_range(200)) - 100) / 100000.0);
    // A falling pin reaches the FIFO's read side within two core edges and three fabric edges (two
    // synchronizer flops and the distribution register), and the monitor sees a loaded word one
    // fabric edge later.
    start_delay = 2.0 * CORE_PERIOD + 4.0 * 2.0 * fabric_half + 0.01;
  end

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #(fabric_phase);
    forever #(fabric_half) clk_fabric = ~clk_fabric;
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [7:0] smp_valid = '0;
  logic [255:0] smp_data = '0;
  logic [7:0] dec_valid;
  logic [95:0] dec_symbol;
  logic [7:0] dat_valid;
  logic [511:0] dat_data;
  logic [7:0] dat_ready = '0;
  logic cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic cfg_out_ready = 1'b0;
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
    .dat_ready     (dat_ready),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (1'b0),
    .scan_in       (72'd0),
    .scan_out      (scan_out)
  );

  // REPORTING
  int errors = 0;
  logic corrupt;                               // bad input: one decoded byte is recorded wrongly

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // PROBES
  logic [7:0] decoded_valid;
  logic [63:0] decoded_byte;
  logic [7:0] agent_load;
  int gray_faults [PORTS];

  assign decoded_valid = {dut.u_fifo7.decoded_valid, dut.u_fifo6.decoded_valid, dut.u_fifo5.decoded_valid,
                          dut.u_fifo4.decoded_valid, dut.u_fifo3.decoded_valid, dut.u_fifo2.decoded_valid,
                          dut.u_fifo1.decoded_valid, dut.u_fifo0.decoded_valid};
  assign decoded_byte = {dut.u_fifo7.decoded_byte, dut.u_fifo6.decoded_byte, dut.u_fifo5.decoded_byte,
                         dut.u_fifo4.decoded_byte, dut.u_fifo3.decoded_byte, dut.u_fifo2.decoded_byte,
                         dut.u_fifo1.decoded_byte, dut.u_fifo0.decoded_byte};
  assign agent_load = {dut.u_agent7.request_new && dut.u_agent7.rst_n, dut.u_agent6.request_new && dut.u_agent6.rst_n,
                       dut.u_agent5.request_new && dut.u_agent5.rst_n, dut.u_agent4.request_new && dut.u_agent4.rst_n,
                       dut.u_agent3.request_new && dut.u_agent3.rst_n, dut.u_agent2.request_new && dut.u_agent2.rst_n,
                       dut.u_agent1.request_new && dut.u_agent1.rst_n, dut.u_agent0.request_new && dut.u_agent0.rst_n};

  reset_stress_fifo_watch #(.WIDTH(POINTER_BITS)) u_watch0 (.write_gray(dut.u_fifo0.write_gray), .read_gray(dut.u_fifo0.read_gray),
    .write_rst_n(dut.u_fifo0.write_rst_n), .read_rst_n(dut.u_fifo0.read_rst_n), .faults(gray_faults[0]));
  reset_stress_fifo_watch #(.WIDTH(POINTER_BITS)) u_watch1 (.write_gray(dut.u_fifo1.write_gray), .read_gray(dut.u_fifo1.read_gray),
    .write_rst_n(dut.u_fifo1.write_rst_n), .read_rst_n(dut.u_fifo1.read_rst_n), .faults(gray_faults[1]));
  reset_stress_fifo_watch #(.WIDTH(POINTER_BITS)) u_watch2 (.write_gray(dut.u_fifo2.write_gray), .read_gray(dut.u_fifo2.read_gray),
    .write_rst_n(dut.u_fifo2.write_rst_n), .read_rst_n(dut.u_fifo2.read_rst_n), .faults(gray_faults[2]));
  reset_stress_fifo_watch #(.WIDTH(POINTER_BITS)) u_watch3 (.write_gray(dut.u_fifo3.write_gray), .read_gray(dut.u_fifo3.read_gray),
    .write_rst_n(dut.u_fifo3.write_rst_n), .read_rst_n(dut.u_fifo3.read_rst_n), .faults(gray_faults[3]));
  reset_stress_fifo_watch #(.WIDTH(POINTER_BITS)) u_watch4 (.write_gray(dut.u_fifo4.write_gray), .read_gray(dut.u_fifo4.read_gray),
    .write_rst_n(dut.u_fifo4.write_rst_n), .read_rst_n(dut.u_fifo4.read_rst_n), .faults(gray_faults[4]));
  reset_stress_fifo_watch #(.WIDTH(POINTER_BITS)) u_watch5 (.write_gray(dut.u_fifo5.write_gray), .read_gray(dut.u_fifo5.read_gray),
    .write_rst_n(dut.u_fifo5.write_rst_n), .read_rst_n(dut.u_fifo5.read_rst_n), .faults(gray_faults[5]));
  reset_stress_fifo_watch #(.WIDTH(POINTER_BITS)) u_watch6 (.write_gray(dut.u_fifo6.write_gray), .read_gray(dut.u_fifo6.read_gray),
    .write_rst_n(dut.u_fifo6.write_rst_n), .read_rst_n(dut.u_fifo6.read_rst_n), .faults(gray_faults[6]));
  reset_stress_fifo_watch #(.WIDTH(POINTER_BITS)) u_watch7 (.write_gray(dut.u_fifo7.write_gray), .read_gray(dut.u_fifo7.read_gray),
    .write_rst_n(dut.u_fifo7.write_rst_n), .read_rst_n(dut.u_fifo7.read_rst_n), .faults(gray_faults[7]));

  // RESET EPISODES
  // An episode runs from the first pin that falls to the moment both pins are high again. Words
  // offered after the start delay must then have been decoded after the episode.
  realtime episode_fall = -1.0;
  realtime episode_rise = -1.0;
  realtime core_fall = -1.0;
  realtime core_rise = -1.0;
  logic in_episode = 1'b0;
  logic in_fabric_reset = 1'b1;
  int release_mark [PORTS];                     // decoded bytes before the last episode ended

  // DECODED BYTES AND WORDS
  // Every delivered word must be eight consecutive decoded bytes, aligned to the bytes that follow
  // the last word, or after a reset to any byte.
  logic [7:0] history [PORTS][$];
  int search_from [PORTS];
  logic aligned [PORTS];
  logic judged = 1'b0;
  logic was_valid [PORTS];
  logic [63:0] offered_word [PORTS];
  logic offer_held [PORTS];

  always @(posedge clk_core)
    for (int p = 0; p < PORTS; p++)
      if (decoded_valid[p] === 1'b1)
        history[p].push_back(corrupt && p == 3 && history[p].size() == 700 ? ~decoded_byte[8 * p +: 8]
                                                                           : decoded_byte[8 * p +: 8]);

  function automatic void check_word(input int p, input logic [63:0] word, input realtime first_seen);
    int index;
    int step;
    logic [63:0] run;
    step = aligned[p] ? 8 : 1;
    index = history[p].size();
    // After an episode an unaligned word is first looked for among the bytes decoded after it, so that
    // a byte from before the reset that equals the first bytes after it does not take the match.
    if (!aligned[p] && episode_rise >= 0.0 && first_seen > episode_rise && release_mark[p] > search_from[p])
      for (index = release_mark[p]; index + 8 <= history[p].size(); index++) begin
        for (int b = 0; b < 8; b++) run[8 * b +: 8] = history[p][index + b];
        if (run === word) break;
      end
    if (index + 8 > history[p].size())
      for (index = search_from[p]; index + 8 <= history[p].size(); index += step) begin
        for (int b = 0; b < 8; b++) run[8 * b +: 8] = history[p][index + b];
        if (run === word) break;
      end
    if (index + 8 > history[p].size()) begin
      report($sformatf("port %0d: word %016h is no run of decoded bytes from byte %0d", p, word, search_from[p]));
      return;
    end
    if (episode_fall >= 0.0 && first_seen > episode_fall + start_delay) begin
      if (in_episode)
        report($sformatf("port %0d: word %016h first offered %0.3f ns into a reset", p, word, first_seen - episode_fall));
      else if (index < release_mark[p] && first_seen > episode_rise)
        report($sformatf("port %0d: word from byte %0d offered after a reset that ended at byte %0d", p, index,
                         release_mark[p]));
    end
    search_from[p] = index + 8;
    aligned[p] = 1'b1;
  endfunction

  // CONFIGURATION
  typedef struct {
    logic [31:0] word;
    realtime moved;
  } request_t;

  request_t outstanding [$];
  logic response_held = 1'b0;
  logic [31:0] response_word;
  logic [4:0] deskew_shadow [PORTS][4];
  logic deskew_known [PORTS][4];
  int requests = 0;
  int responses = 0;
  int reset_errors = 0;
  int words = 0;

  function automatic logic [1:0] map_status(input logic [31:0] word);
    logic [10:0] address;
    logic [15:0] data;
    address = word[26:16];
    data = word[15:0];
    if (word[31]) return STATUS_ADDRESS;
    if (address == 11'h000) return word[30] && (data[15:8] != 0 || data[3:1] != 0) ? STATUS_RANGE : STATUS_OK;
    if (address == 11'h001) return word[30] ? STATUS_ADDRESS : STATUS_OK;
    if ((address >= 11'h010 && address <= 11'h013) ||
        (address >= 11'h040 && address < 11'h080 && address[3:2] != address[5:4] && address[1:0] == 2'b00))
      return word[30] && data[15:9] != {7{data[9]}} ? STATUS_RANGE : STATUS_OK;
    if (address >= 11'h100 && address <= 11'h103) return word[30] && data > 16 ? STATUS_RANGE : STATUS_OK;
    if (address == 11'h108) return word[30] && data[15:1] != 0 ? STATUS_RANGE : STATUS_OK;
    return STATUS_ADDRESS;
  endfunction

  // A request meets a core reset when its life overlaps the reset, widened by the synchronizers.
  function automatic logic near_core_reset(input realtime moved);
    if (core_fall < 0.0) return 1'b0;
    if (core_rise < core_fall) return moved >= core_fall - 40.0;
    return moved >= core_fall - 40.0 && moved <= core_rise + 12.0 * 2.0 * fabric_half;
  endfunction

  function automatic void check_response(input request_t request, input logic [31:0] response);
    logic [1:0] status;
    logic near;
    int p;
    int pair;
    status = map_status(request.word);
    near = near_core_reset(request.moved);
    p = int'(request.word[29:27]);
    pair = int'(request.word[17:16]);
    responses++;
    if (response[29:16] !== request.word[29:16])
      report($sformatf("response %08h does not echo request %08h", response, request.word));
    if (response[31:30] == STATUS_RESET) reset_errors++;
    if (response[31:30] !== status && !(near && !request.word[31] && response[31:30] == STATUS_RESET))
      report($sformatf("request %08h answered %08h, status %0d expected", request.word, response, status));
    if (response[31:30] != STATUS_OK && response[15:0] !== 16'h0000)
      report($sformatf("request %08h answered %08h, an error carries data 0", request.word, response));
    if (request.word[26:16] < 11'h100 || request.word[26:16] > 11'h103 || response[31:30] != STATUS_OK) return;
    if (request.word[30]) begin
      deskew_shadow[p][pair] = request.word[4:0];
      deskew_known[p][pair] = !near;
    end else if (!near && deskew_known[p][pair] && response[15:0] !== {11'h000, deskew_shadow[p][pair]})
      report($sformatf("request %08h answered %08h, deskew %0d expected", request.word, response, deskew_shadow[p][pair]));
  endfunction

  // FABRIC SIDE
  logic fabric_seeded = 1'b0;

  always @(posedge clk_fabric) begin
    logic [10:0] address;
    if (!fabric_seeded) begin
      void'($urandom(seed + 1000));
      fabric_seeded = 1'b1;
    end
    if (judged) begin
      if ($isunknown({dat_valid, cfg_out_valid, cfg_in_ready}))
        report($sformatf("fabric outputs unknown: dat_valid %b cfg_out_valid %b cfg_in_ready %b",
                         dat_valid, cfg_out_valid, cfg_in_ready));
      for (int p = 0; p < PORTS; p++) begin
        if (dat_valid[p] === 1'b1 && $isunknown(dat_data[64 * p +: 64])) report($sformatf("port %0d: dat_data unknown", p));
        if (offer_held[p] && !in_fabric_reset && (dat_valid[p] !== 1'b1 || dat_data[64 * p +: 64] !== offered_word[p]))
          report($sformatf("port %0d: offered word %016h withdrawn or changed", p, offered_word[p]));
        if (dat_valid[p] === 1'b1 && !was_valid[p]) begin
          check_word(p, dat_data[64 * p +: 64], $realtime);
          words++;
        end
        was_valid[p] = dat_valid[p] === 1'b1 && !dat_ready[p];
        offer_held[p] = was_valid[p];
        offered_word[p] = dat_data[64 * p +: 64];
      end
      if (response_held && !in_fabric_reset && (cfg_out_valid !== 1'b1 || cfg_out_data !== response_word))
        report("response withdrawn or changed before it moved");
    end

    // Requests are followed from the first one, which moves before the outputs are judged.
    if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      outstanding.push_back('{word: cfg_in_data, moved: $realtime});
      requests++;
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      if (outstanding.size() == 0) report($sformatf("response %08h without a request", cfg_out_data));
      else check_response(outstanding.pop_front(), cfg_out_data);
    end
    response_held = cfg_out_valid === 1'b1 && !cfg_out_ready;
    response_word = cfg_out_data;

    for (int p = 0; p < PORTS; p++) dat_ready[p] <= $urandom_range(99) < ready_percent;
    cfg_out_ready <= $urandom_range(99) < 70;
    if (!(cfg_in_valid && cfg_in_ready !== 1'b1)) begin
      case ($urandom_range(5))
        0: address = 11'h100 + 11'($urandom_range(3));
        1: address = 11'h108;
        2: address = 11'($urandom_range(2047));
        3: address = 11'h010 + 11'($urandom_range(3));
        4: address = 11'h001;
        default: address = 11'h040 + 11'($urandom_range(63));
      endcase
      cfg_in_valid <= $urandom_range(99) < 60;
      cfg_in_data <= {$urandom_range(4) == 0 ? 2'($urandom_range(3, 2)) : 2'($urandom_range(1)),
                      3'($urandom_range(7)), address, 16'($urandom_range(20))};
    end
  end

  // CORE SIDE
  int ready_percent = 100;

  logic core_seeded = 1'b0;

  always @(posedge clk_core) begin
    if (!core_seeded) begin
      void'($urandom(seed + 2000));
      core_seeded = 1'b1;
    end
    if (judged && $isunknown(dec_valid)) report("dec_valid unknown");
    for (int p = 0; p < PORTS; p++) begin
      smp_valid[p] <= $urandom_range(99) < 90;
      smp_data[32 * p +: 32] <= $urandom;
    end
  end

  // CROSSINGS
  // The broadcast word must have settled for the crossing bound before an agent loads it, and an
  // agent's response before the handler loads it.
  realtime word_changed = 0.0;
  realtime response_changed [PORTS];
  logic [17:0] response_last [PORTS];

  always @(dut.u_cfg_handler.request_word) word_changed = $realtime;

  always @(dut.response_status or dut.response_data)
    for (int p = 0; p < PORTS; p++)
      if ({dut.response_status[2 * p +: 2], dut.response_data[16 * p +: 16]} !== response_last[p]) begin
        response_changed[p] = $realtime;
        response_last[p] = {dut.response_status[2 * p +: 2], dut.response_data[16 * p +: 16]};
      end

  always @(posedge clk_core)
    for (int p = 0; p < PORTS; p++)
      if (agent_load[p] === 1'b1 && $realtime - word_changed < CROSSING_BOUND)
        report($sformatf("agent %0d loads the request word %0.3f ns after it changed", p, $realtime - word_changed));

  always @(posedge clk_fabric) begin
    int p;
    p = int'(dut.u_cfg_handler.port);
    if (dut.u_cfg_handler.state == 2'd2 && dut.u_cfg_handler.finish === 1'b1 && dut.u_cfg_handler.core_rst_n === 1'b1 &&
        dut.u_cfg_handler.rst_n === 1'b1 &&
        $realtime - response_changed[p] < CROSSING_BOUND)
      report($sformatf("handler takes the response of port %0d %0.3f ns after it changed", p, $realtime - response_changed[p]));
  end

  // HELD WRITE SIDES
  // From the second core edge of a hold (write_rst_n low, write_clear_n high), a FIFO's write side must
  // not write its SRAM, raise an overflow event or change the write pointer that the read side receives.
  logic [7:0] held_now;
  logic [7:0] held_last = '0;
  logic [7:0] held_two = '0;
  logic [7:0] sram_write;
  logic [7:0] overflow_now;
  logic [PORTS*POINTER_BITS-1:0] write_gray_now;
  logic [PORTS*POINTER_BITS-1:0] write_gray_last = '0;
  logic [7:0] cleared_now;
  logic [7:0] cleared_last = '0;
  int pointer_wraps = 0;                        // write pointers that passed 2 x depth - 1 to 0
  int overflows = 0;                            // ports that dropped a word between two episodes
  logic [7:0] overflowed = '0;

  assign held_now = {!dut.u_fifo7.write_rst_n && dut.u_fifo7.write_clear_n, !dut.u_fifo6.write_rst_n && dut.u_fifo6.write_clear_n,
                     !dut.u_fifo5.write_rst_n && dut.u_fifo5.write_clear_n, !dut.u_fifo4.write_rst_n && dut.u_fifo4.write_clear_n,
                     !dut.u_fifo3.write_rst_n && dut.u_fifo3.write_clear_n, !dut.u_fifo2.write_rst_n && dut.u_fifo2.write_clear_n,
                     !dut.u_fifo1.write_rst_n && dut.u_fifo1.write_clear_n, !dut.u_fifo0.write_rst_n && dut.u_fifo0.write_clear_n};
  assign sram_write = {dut.u_fifo7.sram_write_enable, dut.u_fifo6.sram_write_enable, dut.u_fifo5.sram_write_enable,
                       dut.u_fifo4.sram_write_enable, dut.u_fifo3.sram_write_enable, dut.u_fifo2.sram_write_enable,
                       dut.u_fifo1.sram_write_enable, dut.u_fifo0.sram_write_enable};
  assign overflow_now = {dut.u_fifo7.overflow_event, dut.u_fifo6.overflow_event, dut.u_fifo5.overflow_event,
                         dut.u_fifo4.overflow_event, dut.u_fifo3.overflow_event, dut.u_fifo2.overflow_event,
                         dut.u_fifo1.overflow_event, dut.u_fifo0.overflow_event};
  assign write_gray_now = {dut.u_fifo7.write_gray, dut.u_fifo6.write_gray, dut.u_fifo5.write_gray, dut.u_fifo4.write_gray,
                           dut.u_fifo3.write_gray, dut.u_fifo2.write_gray, dut.u_fifo1.write_gray, dut.u_fifo0.write_gray};
  assign cleared_now = {!dut.u_fifo7.write_clear_n, !dut.u_fifo6.write_clear_n, !dut.u_fifo5.write_clear_n,
                        !dut.u_fifo4.write_clear_n, !dut.u_fifo3.write_clear_n, !dut.u_fifo2.write_clear_n,
                        !dut.u_fifo1.write_clear_n, !dut.u_fifo0.write_clear_n};

  always @(posedge clk_core) begin
    #0.05;
    for (int p = 0; p < PORTS; p++)
      if (judged && held_two[p] && held_now[p]) begin
        if (sram_write[p] === 1'b1) report($sformatf("port %0d: SRAM written while the write side is held", p));
        if (overflow_now[p] === 1'b1) report($sformatf("port %0d: overflow event while the write side is held", p));
        if (write_gray_now[POINTER_BITS * p +: POINTER_BITS] !== write_gray_last[POINTER_BITS * p +: POINTER_BITS])
          report($sformatf("port %0d: write pointer changed while the write side is held", p));
      end

    // fill and wrap points reached
    for (int p = 0; p < PORTS; p++) begin
      if (judged && cleared_now[p] === 1'b0 && cleared_last[p] === 1'b0 &&
          write_gray_now[POINTER_BITS * p +: POINTER_BITS] === '0 &&
          write_gray_last[POINTER_BITS * p +: POINTER_BITS] === POINTER_BITS'(1) << (POINTER_BITS - 1))
        pointer_wraps++;
      if (judged && overflow_now[p] === 1'b1 && !overflowed[p]) overflows++;
      if (overflow_now[p] === 1'b1) overflowed[p] = 1'b1;
    end
    write_gray_last = write_gray_now;
    cleared_last = cleared_now;
    held_two = held_last & held_now;
    held_last = held_now;
  end

  // RESETS
  task automatic hold(input int low, input int high);
    #($urandom_range(high, low) + $urandom_range(999) / 1000.0);
  endtask

  function automatic void begin_episode();
    if (!in_episode) begin
      in_episode = 1'b1;
      episode_fall = $realtime;
    end
  endfunction

  function automatic void end_episode();
    if (rst_core_n && rst_fabric_n) begin
      in_episode = 1'b0;
      episode_rise = $realtime;
      overflowed = '0;
      for (int p = 0; p < PORTS; p++) begin
        release_mark[p] = history[p].size();
        aligned[p] = 1'b0;
      end
    end
  endfunction

  task automatic fall_core();
    begin_episode();
    rst_core_n = 1'b0;
    core_fall = $realtime;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++) begin
        deskew_shadow[p][k] = '0;
        deskew_known[p][k] = 1'b1;
      end
  endtask

  task automatic rise_core();
    rst_core_n = 1'b1;
    core_rise = $realtime;
    end_episode();
  endtask

  task automatic fall_fabric();
    begin_episode();
    rst_fabric_n = 1'b0;
    in_fabric_reset = 1'b1;
  endtask

  // Requests still outstanding when the handler leaves reset are discarded without an answer, and
  // a discarded deskew write may or may not have taken effect.
  task automatic rise_fabric();
    foreach (outstanding[i])
      if (outstanding[i].word[31:30] == 2'b01 && outstanding[i].word[26:16] >= 11'h100 && outstanding[i].word[26:16] <= 11'h103)
        deskew_known[outstanding[i].word[29:27]][outstanding[i].word[17:16]] = 1'b0;
    outstanding.delete();
    response_held = 1'b0;
    rst_fabric_n = 1'b1;
    end_episode();
    fork
      begin
        #(6.0 * 2.0 * fabric_half);
        in_fabric_reset = !rst_fabric_n;
      end
    join_none
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + 3000));
    corrupt = $test$plusargs("bad");
    for (int p = 0; p < PORTS; p++) begin
      search_from[p] = 0;
      aligned[p] = 1'b0;
      release_mark[p] = 0;
      was_valid[p] = 1'b0;
      offer_held[p] = 1'b0;
      response_changed[p] = 0.0;
      response_last[p] = '0;
      for (int k = 0; k < 4; k++) begin
        deskew_shadow[p][k] = '0;
        deskew_known[p][k] = 1'b1;
      end
    end
    if ($bits(dut.u_fifo0.write_gray) != POINTER_BITS)
      report($sformatf("FIFO pointers of %0d bits, a %0d-word FIFO has %0d", $bits(dut.u_fifo0.write_gray),
                       FIFO_DEPTH, POINTER_BITS));
    #25.0;
    rst_fabric_n = 1'b1;
    #0.37;
    rst_core_n = 1'b1;
    #30.0;
    in_fabric_reset = 1'b0;
    judged = 1'b1;

    for (int event_index = 0; event_index < RESETS; event_index++) begin
      ready_percent = event_index % 3 == 2 ? 0 : (event_index % 3 == 1 ? 60 : 100);
      hold(GAP_MIN_NS, GAP_MAX_NS);
      case ($urandom_range(4))
        0: begin
          fall_core();
          hold(21, 60);
          rise_core();
        end
        1: begin
          fall_fabric();
          hold(21, 60);
          rise_fabric();
        end
        2: begin
          fall_fabric();
          hold(0, 30);
          fall_core();
          hold(21, 60);
          rise_fabric();
          hold(0, 30);
          rise_core();
        end
        3: begin
          fall_core();
          hold(0, 30);
          fall_fabric();
          hold(21, 60);
          rise_core();
          hold(0, 30);
          rise_fabric();
        end
        default: begin
          fall_core();
          fall_fabric();
          hold(21, 60);
          rise_core();
          rise_fabric();
        end
      endcase
    end
    ready_percent = 100;
    #3000.0;

    for (int p = 0; p < PORTS; p++) errors += gray_faults[p];
    $display("seed %0d: %0d resets, %0d requests, %0d responses (%0d reset errors), %0d words, %0d mismatches",
             seed, RESETS, requests, responses, reset_errors, words, errors);
    $display("seed %0d: %0d write pointer wraps, %0d FIFOs overflowed between resets", seed, pointer_wraps, overflows);
    if (words < 1000 || responses < 1000) report("too little traffic to judge");
    if (pointer_wraps < RESETS || overflows < RESETS)
      report($sformatf("too few write pointer wraps or overflows, %0d of each needed", RESETS));
    if (errors != 0) begin
      $display("REVIEW FAIL");
      $fatal(1);
    end
    $display("REVIEW PASS");
    $finish;
  end

endmodule
