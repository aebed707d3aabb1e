diff --git a/tb/gvd_tile_tb.sv b/tb/gvd_tile_tb.sv
index f51b1d5..55fd8f4 100644
--- a/tb/gvd_tile_tb.sv
+++ b/tb/gvd_tile_tb.sv
@@ -9,6 +9,9 @@ module gvd_tile_tb;
   localparam int LATENCY = 20;            // sample to output, back-to-back samples
   localparam int FIGURE_TAIL = 40;        // samples after the window, at least 30 + 8
   localparam int MAX_REPORTS = 12;
+  localparam int HELD_EDGES = 100;        // a saturation counts as held this long after its edge
+  localparam int HELD_SAMPLES = 50;       // with at least this many samples taken since
+  localparam int QUIET_READS = 20;
 
   localparam logic [1:0] STATUS_OK = 2'b00;
   localparam logic [1:0] STATUS_ADDRESS = 2'b01;
@@ -34,20 +37,24 @@ module gvd_tile_tb;
     logic        cfg_rvalid;
     logic [15:0] cfg_rdata;
     logic [1:0]  cfg_status;
-    logic [17:0] spare;
+    logic        clip_event;              // the model registers a saturated LMS estimate at this edge
+    logic [16:0] spare;
   } record_t;
 
   typedef struct packed {
     logic [31:0] cycles;
     logic [31:0] data_check_from;         // first cycle whose decoded byte must equal the sent one
     logic [31:0] data_errors_allowed;
-    logic [15:0] flags;                   // [0] print the throughput figure
+    logic [15:0] flags;                   // [0] print the throughput figure, [1] judge STATUS bit 1 by
+                                          // clip_event, [2] every case of the flag must occur, [3] no
+                                          // saturation and at least QUIET_READS STATUS reads
     logic [15:0] spare;
   } header_t;
 
   logic [127:0] records [MAX_RECORDS];
   header_t header;
   string test_name;
+  string case_folder = "tests/cases";     // +cases= names another, such as a patched copy's
   string case_file;
 
   // CLOCK
@@ -130,6 +137,25 @@ module gvd_tile_tb;
   logic [15:0] fext_shadow [64];
   logic shadow_exact;                     // no LMS update can have moved a coefficient
 
+  // CLIPPED FLAG
+  // A saturation registered at edge e is returned by the first STATUS read whose access cycle
+  // begins at edge e + 1 or later. A request taken at edge c has its access cycle from edge c to
+  // edge c + 1, so it returns every saturation still queued from an edge up to c - 1.
+  int clip_edges [$];                     // saturations that no read has returned, since reset
+  int clip_samples [$];                   // samples taken at each of them
+  int clip_events = 0;
+  int status_reads = 0;
+  logic last_status_clipped = 1'b0;       // the last STATUS read since reset returned 1
+  logic clip_at_begin = 1'b0;             // a saturation came at the edge that began the last read's access
+  logic clip_at_end = 1'b0;               // or at the edge that ended it
+  logic clip_reset = 1'b0;                // a reset found a saturation unreturned, and no read followed yet
+  int seen_set = 0;
+  int seen_held = 0;
+  int seen_cleared = 0;
+  int seen_begin = 0;
+  int seen_end = 0;
+  int seen_reset = 0;
+
   // Mismatches are printed rather than raised with $error, which would stop the simulator at
   // the first one.
   function automatic void report(input string text);
@@ -185,7 +211,10 @@ module gvd_tile_tb;
     end else if (status == STATUS_OK && is_fext(addr)) begin
       value = fext_shadow[addr[5:0]];
       known = shadow_exact;
-    end else if (status == STATUS_OK) value = {15'h0000, first_output_cycle >= 0 && first_output_cycle < cycle};
+    end else if (status == STATUS_OK) begin
+      value = {14'h0000, clipped_read(cycle - 1), first_output_cycle >= 0 && first_output_cycle < cycle};
+      if (!header.flags[1]) value[1] = cfg_rdata[1];
+    end
     if (cfg_rvalid !== 1'b1) begin
       report($sformatf("cycle %0d: no register response two cycles after the request", cycle));
       return;
@@ -205,6 +234,53 @@ module gvd_tile_tb;
     if (is_fext(addr)) fext_shadow[addr[5:0]] = wdata;
   endfunction
 
+  // The clipped bit that a STATUS read taken at edge request_edge returns, from the queue.
+  function automatic logic clipped_read(input int request_edge);
+    logic flag;
+    int edge_number;
+    int samples;
+    flag = 1'b0;
+    while (clip_edges.size() > 0 && clip_edges[0] < request_edge) begin
+      flag = 1'b1;
+      edge_number = clip_edges.pop_front();
+      samples = clip_samples.pop_front();
+      if (request_edge - edge_number >= HELD_EDGES && sample_cycle.size() - samples >= HELD_SAMPLES) seen_held++;
+    end
+    status_reads++;
+    if (flag) seen_set++;
+    if (!flag && last_status_clipped) seen_cleared++;
+    if (flag && clip_at_begin) seen_begin++;
+    if (flag && clip_at_end) seen_end++;
+    if (!flag && clip_reset) seen_reset++;
+    clip_at_begin = clip_edges.size() > 0 && clip_edges[0] == request_edge;
+    clip_at_end = clip_edges.size() > 0 && clip_edges[clip_edges.size() - 1] == request_edge + 1;
+    last_status_clipped = flag;
+    clip_reset = 1'b0;
+    return flag;
+  endfunction
+
+  function automatic void clip_reset_edge();
+    if (clip_edges.size() > 0) clip_reset = 1'b1;
+    clip_edges.delete();
+    clip_samples.delete();
+    last_status_clipped = 1'b0;
+    clip_at_begin = 1'b0;
+    clip_at_end = 1'b0;
+  endfunction
+
+  function automatic void check_clip_cases();
+    if (header.flags[2] && (seen_set == 0 || seen_held == 0 || seen_cleared == 0 || seen_begin == 0 ||
+                            seen_end == 0 || seen_reset == 0))
+      report($sformatf("clipped flag cases: set %0d held %0d cleared %0d begin %0d end %0d reset %0d, each needs one",
+                       seen_set, seen_held, seen_cleared, seen_begin, seen_end, seen_reset));
+    if (header.flags[3] && (clip_events != 0 || status_reads < QUIET_READS))
+      report($sformatf("%0d saturations and %0d STATUS reads, the run needs none and %0d",
+                       clip_events, status_reads, QUIET_READS));
+    if (header.flags[1])
+      $display("clipped flag: %0d saturations, %0d STATUS reads; set %0d held %0d cleared %0d begin %0d end %0d reset %0d",
+               clip_events, status_reads, seen_set, seen_held, seen_cleared, seen_begin, seen_end, seen_reset);
+  endfunction
+
   // MODEL COMPARISON
   task automatic compare_model(input record_t expected, input int cycle);
     if (dec_valid !== expected.dec_valid || dat_valid !== expected.dat_valid ||
@@ -238,9 +314,16 @@ module gvd_tile_tb;
       window_outputs = 0;
       pending_request = 1'b0;
       clear_shadow();
+      clip_reset_edge();
       return;
     end
 
+    if (header.flags[1] && applied.clip_event) begin
+      clip_edges.push_back(cycle);
+      clip_samples.push_back(sample_cycle.size());
+      clip_events++;
+    end
+
     symbol = outputs_seen + FILL;
     pulse = symbol < sample_cycle.size() && sample_cycle[symbol] == cycle - 1;
     if (dec_valid !== pulse || dat_valid !== pulse)
@@ -321,7 +404,8 @@ module gvd_tile_tb;
       $display("BENCH FAIL no +test= given");
       $finish;
     end
-    case_file = {"tests/cases/tile_", test_name, ".hex"};
+    void'($value$plusargs("cases=%s", case_folder));
+    case_file = {case_folder, "/tile_", test_name, ".hex"};
     foreach (records[i]) records[i] = '0;
     $readmemh(case_file, records);
     header = header_t'(records[0]);
@@ -348,6 +432,7 @@ module gvd_tile_tb;
                          data_errors, data_checked, header.data_errors_allowed));
     end
     if (header.flags[0]) print_figure();
+    check_clip_cases();
     $display("%0d outputs and %0d register responses checked, %0d mismatches",
              outputs_total, responses_seen, errors);
     if (errors != 0) $display("BENCH FAIL");
diff --git a/tb/gvd_top_tb.sv b/tb/gvd_top_tb.sv
index 000b0cc..f50f53c 100644
--- a/tb/gvd_top_tb.sv
+++ b/tb/gvd_top_tb.sv
@@ -22,6 +22,11 @@ module gvd_top_tb;
   localparam int MAX_REPORTS = 20;
   localparam int MAX_SWITCH = 16384;        // lines of a deskew change file
   localparam int CLEAR_PROBES = 40;         // overflow clears made while words are dropped
+  localparam int MAX_EVENTS = 4096;         // lines of a saturation file
+  localparam int LMS_EDGE = 4;              // a sample's LMS edge comes this many edges after the edge that takes it
+  localparam int CLIP_FOCUS = 2;            // the port read back to back in the clipped run
+  localparam realtime HELD_NS = 500.0;      // a saturation returned this long after its edge counts as held
+  localparam int CLIP_CHECKED = 20;         // isolated saturations that the clipped run must account for
 
   localparam logic [1:0] STATUS_OK = 2'b00;
   localparam logic [1:0] STATUS_ADDRESS = 2'b01;
@@ -90,6 +95,7 @@ module gvd_top_tb;
   // REPORTING
   int errors = 0;
   string test_name;
+  string case_folder = "tests/cases";       // +cases= names another, such as a patched copy's
 
   // Mismatches are printed rather than raised with $error, which would stop the simulator at
   // the first one.
@@ -130,10 +136,11 @@ module gvd_top_tb;
     foreach (sample_file[i]) sample_file[i] = '0;
     foreach (config_file[i]) config_file[i] = '0;
     foreach (final_file[i]) final_file[i] = '0;
-    $readmemh({"tests/cases/top_", name, ".hex"}, sample_file);
-    $readmemh({"tests/cases/top_", name, "_expect.hex"}, expect_file);
-    $readmemh({"tests/cases/top_", name, "_config.hex"}, config_file);
-    $readmemh({"tests/cases/top_", name, "_final.hex"}, final_file);
+    $readmemh({case_folder, "/top_", name, ".hex"}, sample_file);
+    $readmemh({case_folder, "/top_", name, "_expect.hex"}, expect_file);
+    $readmemh({case_folder, "/top_", name, "_config.hex"}, config_file);
+    $readmemh({case_folder, "/top_", name, "_final.hex"}, final_file);
+    load_saturations(name);
     stream_length = int'(sample_file[0][31:0]);
     segment_length = int'(sample_file[0][47:32]);
     stream_outputs = int'(sample_file[0][95:64]);
@@ -141,7 +148,7 @@ module gvd_top_tb;
       for (int k = 0; k < 4; k++)
         deskew[p][k] = int'(sample_file[0][96 + 20 * p + 5 * k +: 5]);
     if (stream_length == 0 || stream_length > MAX_SAMPLES || stream_outputs == 0) begin
-      report({"no usable stream in tests/cases/top_", name, ".hex"});
+      report({"no usable stream in ", case_folder, "/top_", name, ".hex"});
       finish_run();
     end
   endtask
@@ -177,7 +184,7 @@ module gvd_top_tb;
     logic [63:0] line;
     int p;
     foreach (switch_file[i]) switch_file[i] = '0;
-    $readmemh({"tests/cases/top_", name, "_switch.hex"}, switch_file);
+    $readmemh({case_folder, "/top_", name, "_switch.hex"}, switch_file);
     foreach (switch_file[i]) begin
       line = switch_file[i];
       p = int'(line[61:59]);
@@ -240,6 +247,142 @@ module gvd_top_tb;
     end
   endfunction
 
+  // CLIPPED FLAG
+  // The saturation file lists the samples whose LMS edge registers a saturated estimate in the
+  // model, LMS_EDGE edges after the edge that takes the sample at the pins. A STATUS read returns
+  // every saturation registered from the edge that began the previous read's access cycle up to
+  // the one before its own, and an access cycle lies between the request's move on cfg_in and the
+  // response's appearance on cfg_out. A read returns 1 when a saturation falls between the previous
+  // read's response and its own move, and 0 when none falls between the previous read's move and
+  // its own response; in between, either may come, but every saturation is returned exactly once.
+  logic [48:0] saturation_file [MAX_EVENTS];
+  logic clip_sample [PORTS][MAX_SAMPLES];
+  logic clip_listed [PORTS];                // the set lists a saturation on the port
+  int clip_pause;                           // clipped run: samples pause here, and reset after this many again
+  int clip_reset_at;
+  realtime clip_time [PORTS][$];            // saturations since the last core reset
+  realtime clip_epoch = 0.0;
+  logic clip_exact [PORTS];                 // the tile's saturations follow the model
+  logic clip_diverged [PORTS];              // a write or a reset left the model's state, for the next sample
+  logic setup_written [PORTS];              // the set's configuration writes tile registers of the port
+  realtime status_moved [PORTS][$];         // STATUS reads answered since the last core reset
+  realtime status_shown [PORTS][$];
+  int status_bit [PORTS][$];                // bit 1 returned, or 2 where it can't be judged
+  logic clip_pending [PORTS];               // a core reset found a saturation unreturned
+  int seen_set = 0;
+  int seen_held = 0;
+  int seen_cleared = 0;
+  int seen_reset = 0;
+  int seen_quiet = 0;
+  int clip_checked = 0;
+
+  task automatic load_saturations(input string name);
+    int count;
+    int p;
+    int n;
+    foreach (saturation_file[i]) saturation_file[i] = '0;
+    $readmemh({case_folder, "/top_", name, "_events.hex"}, saturation_file);
+    clip_pause = int'(saturation_file[0][47:32]);
+    clip_reset_at = int'(saturation_file[0][31:16]);
+    count = int'(saturation_file[0][15:0]);
+    if (saturation_file[0][48] !== 1'b1 || count >= MAX_EVENTS) begin
+      report({"no usable saturation list in ", case_folder, "/top_", name, "_events.hex"});
+      count = 0;
+    end
+    for (p = 0; p < PORTS; p++) begin
+      clip_listed[p] = 1'b0;
+      clip_exact[p] = 1'b1;
+      clip_diverged[p] = 1'b0;
+      clip_pending[p] = 1'b0;
+      for (n = 0; n < MAX_SAMPLES; n++) clip_sample[p][n] = 1'b0;
+    end
+    for (int i = 1; i <= count; i++) begin
+      p = int'(saturation_file[i][18:16]);
+      n = int'(saturation_file[i][15:0]);
+      clip_sample[p][n] = 1'b1;
+      clip_listed[p] = 1'b1;
+    end
+  endtask
+
+  // Bit 1 that a STATUS read of port p should return: 0, 1, or 2 for either. observed is the bit
+  // returned, kept for the accounting.
+  function automatic int clipped_read(input int p, input realtime moved, input realtime shown, input int overlap,
+                                      input logic observed);
+    realtime previous_moved;
+    realtime previous_shown;
+    realtime newest;
+    logic definite;
+    logic possible;
+    int expected;
+    previous_moved = clip_epoch;
+    previous_shown = clip_epoch;
+    if (status_moved[p].size() > 0) begin
+      previous_moved = status_moved[p][status_moved[p].size() - 1];
+      previous_shown = status_shown[p][status_shown[p].size() - 1];
+    end
+    definite = 1'b0;
+    possible = 1'b0;
+    newest = 0.0;
+    foreach (clip_time[p][i]) begin
+      if (clip_time[p][i] >= previous_shown && clip_time[p][i] + core_period_ns <= moved) begin
+        definite = 1'b1;
+        newest = clip_time[p][i];
+      end
+      if (clip_time[p][i] > previous_moved - core_period_ns && clip_time[p][i] < shown + core_period_ns)
+        possible = 1'b1;
+    end
+    expected = definite ? 1 : (possible ? 2 : 0);
+    if (!clip_exact[p] || overlap == 2) expected = 2;
+
+    if (expected == 1 && observed) seen_set++;
+    if (expected == 1 && observed && moved - newest >= HELD_NS) seen_held++;
+    if (expected == 0 && !observed && status_bit[p].size() > 0 && status_bit[p][status_bit[p].size() - 1] == 1)
+      seen_cleared++;
+    if (expected == 0 && !observed && clip_pending[p]) seen_reset++;
+    if (expected == 0 && !observed && !clip_listed[p]) seen_quiet++;
+    clip_pending[p] = 1'b0;
+    status_moved[p].push_back(moved);
+    status_shown[p].push_back(shown);
+    status_bit[p].push_back(expected == 2 && (!clip_exact[p] || overlap == 2) ? 2 : int'(observed));
+    return expected;
+  endfunction
+
+  // Each saturation whose candidate reads have no other candidate must be returned by exactly one
+  // of them. The lists then start again.
+  function automatic void account_saturations(input int p);
+    int candidates;
+    int ones;
+    int others;
+    logic usable;
+    realtime low;
+    realtime high;
+    foreach (clip_time[p][i]) begin
+      candidates = 0;
+      ones = 0;
+      usable = 1'b1;
+      foreach (status_moved[p][j]) begin
+        low = (j == 0 ? clip_epoch : status_moved[p][j - 1]) - core_period_ns;
+        high = status_shown[p][j] + core_period_ns;
+        if (clip_time[p][i] <= low || clip_time[p][i] >= high) continue;
+        candidates++;
+        others = 0;
+        foreach (clip_time[p][k])
+          if (k != i && clip_time[p][k] > low && clip_time[p][k] < high) others++;
+        if (others != 0 || status_bit[p][j] == 2) usable = 1'b0;
+        if (status_bit[p][j] == 1) ones++;
+      end
+      if (candidates == 0 || !usable) continue;
+      clip_checked++;
+      if (ones != 1)
+        report($sformatf("port %0d: the saturation at %0.3f ns was returned by %0d of %0d STATUS reads, expected one",
+                         p, clip_time[p][i], ones, candidates));
+    end
+    clip_time[p].delete();
+    status_moved[p].delete();
+    status_shown[p].delete();
+    status_bit[p].delete();
+  endfunction
+
   // CORE SIDE
   typedef enum int {IDLE, STREAM, JUNK} sample_mode_t;
   typedef enum int {ACTIVE, DRAINING, QUIET} decision_state_t;
@@ -345,6 +488,9 @@ module gvd_top_tb;
         data[32 * p +: 32] = stream_sample(p, next_sample[p]);
         sample_edge[p][next_sample[p]] = core_edge + 1;
         sample_time[p][next_sample[p]] = $realtime + core_period_ns;
+        if (clip_diverged[p]) clip_exact[p] = 1'b0;
+        if (clip_sample[p][next_sample[p]])
+          clip_time[p].push_back(sample_time[p][next_sample[p]] + LMS_EDGE * core_period_ns);
         next_sample[p]++;
       end
       if (live_change[p] && !live_sent[p] && sample_mode[p] == STREAM && next_sample[p] >= live_first[p]) begin
@@ -437,6 +583,8 @@ module gvd_top_tb;
   typedef struct {
     logic [31:0] word;
     int moved_edge;
+    realtime moved_time;
+    realtime shown_time;                    // the response appeared on cfg_out
     logic [1:0] filled;                     // STATUS at the time the request moved: 0, 1, or 2 for unknown
     logic data_given;                       // the read's data comes with the request
     logic [15:0] given_data;
@@ -529,8 +677,10 @@ module gvd_top_tb;
     int p;
     int address;
     logic [15:0] value;
+    logic [15:0] judged;                    // bits of the data that are judged
     logic known;
     logic may_reset;
+    int clipped;
     status = map_status(request.word, target);
     overlap = reset_overlap(request);
     p = int'(request.word[29:27]);
@@ -565,6 +715,7 @@ module gvd_top_tb;
     end
 
     // ok: expected data, then the effect
+    judged = 16'hffff;
     if (request.word[30]) begin
       value = request.word[15:0];
       known = 1'b1;
@@ -576,8 +727,10 @@ module gvd_top_tb;
       value = shadow[p][address];
       known = shadow_known[p][address];
       if (address == 'h001) begin
-        value = {15'h0000, request.filled[0]};
-        known = !request.filled[1];
+        clipped = clipped_read(p, request.moved_time, request.shown_time, overlap, response[1]);
+        value = {14'h0000, clipped == 1, request.filled[0]};
+        judged = {14'h3fff, clipped != 2, !request.filled[1]};
+        known = 1'b1;
       end
       if (adapting[p] && next_sample[p] > 0 &&
           ((address >= 'h010 && address <= 'h013) || (address >= 'h040 && address < 'h080)))
@@ -587,8 +740,9 @@ module gvd_top_tb;
         known = 1'b1;
       end
     end
-    if (known && response[15:0] !== value)
-      report($sformatf("request %08h answered %08h, data %04h expected", request.word, response, value));
+    if (known && (response[15:0] & judged) !== (value & judged))
+      report($sformatf("request %08h answered %08h, data %04h expected (bits %04h judged)",
+                       request.word, response, value, judged));
     if (target >= 0 && overlap != 2) begin
       shadow[p][target] = value;
       shadow_known[p][target] = 1'b1;
@@ -611,6 +765,7 @@ module gvd_top_tb;
         report($sformatf("cfg_in_ready high at fabric edge %0d, before F3", fabric_edge));
       moved = to_send.pop_front();
       moved.moved_edge = fabric_edge;
+      moved.moved_time = $realtime;
       if (moved.live_port >= 0) live_moved[moved.live_port] = $realtime;
       moved.filled = filled_now(int'(moved.word[29:27]));
       waiting.push_back(moved);
@@ -625,8 +780,10 @@ module gvd_top_tb;
 
     if (response_held && (cfg_out_valid !== 1'b1 || cfg_out_data !== response_word) && !fabric_in_reset)
       report("response withdrawn or changed before it moved");
-    if (cfg_out_valid === 1'b1 && !response_held && waiting.size() > 0 && waiting[0].live_port >= 0)
-      live_shown[waiting[0].live_port] = $realtime - FABRIC_PERIOD_NS;
+    if (cfg_out_valid === 1'b1 && !response_held && waiting.size() > 0) begin
+      waiting[0].shown_time = $realtime - FABRIC_PERIOD_NS;
+      if (waiting[0].live_port >= 0) live_shown[waiting[0].live_port] = $realtime - FABRIC_PERIOD_NS;
+    end
     if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
       if (waiting.size() == 0) report($sformatf("response %08h without a request", cfg_out_data));
       else check_response(waiting.pop_front(), cfg_out_data);
@@ -665,6 +822,8 @@ module gvd_top_tb;
     request_t request;
     request.word = word;
     request.moved_edge = -1;
+    request.moved_time = 0.0;
+    request.shown_time = 0.0;
     request.filled = 2'b10;
     request.data_given = 1'b0;
     request.given_data = '0;
@@ -712,8 +871,11 @@ module gvd_top_tb;
     send(2'b00, p, address);
   endtask
 
+  // A tile register write of the run's own takes the port's saturations away from the model from
+  // its next sample on.
   task automatic write(input int p, input int address, input logic [15:0] data);
     send(2'b01, p, address, data);
+    if (address < 'h100) clip_diverged[p] = 1'b1;
   endtask
 
   task automatic wait_config(input int limit = 20000);
@@ -748,6 +910,15 @@ module gvd_top_tb;
     word_grace_until = fabric_edge + FABRIC_GRACE;
     mode_after_grace = NO_WORDS;
     reset_shadow();
+
+    // The reset clears the flags, and the set's writes are gone until they are made again.
+    for (int p = 0; p < PORTS; p++) begin
+      clip_pending[p] = clip_time[p].size() > 0 && (status_shown[p].size() == 0 ||
+                        clip_time[p][clip_time[p].size() - 1] >= status_shown[p][status_shown[p].size() - 1]);
+      account_saturations(p);
+      if (setup_written[p]) clip_diverged[p] = 1'b1;
+    end
+    clip_epoch = $realtime;
   endtask
 
   task automatic core_reset_rise();
@@ -843,6 +1014,15 @@ module gvd_top_tb;
 
   // The writes of one segment, and at the start each written register read back.
   task automatic configure(input int segment);
+    if (segment == 0)
+      for (int p = 0; p < PORTS; p++) begin
+        clip_diverged[p] = 1'b0;
+        clip_exact[p] = 1'b1;
+        setup_written[p] = 1'b0;
+      end
+    foreach (config_file[i])
+      if (config_file[i][48] && segment == 0 && int'(config_file[i][47:32]) == 0 && config_file[i][26:16] < 11'h100)
+        setup_written[config_file[i][29:27]] = 1'b1;
     foreach (config_file[i])
       if (config_file[i][48] && int'(config_file[i][47:32]) == segment) begin
         send(config_file[i][31:30], int'(config_file[i][29:27]), int'(config_file[i][26:16]), config_file[i][15:0]);
@@ -1250,8 +1430,92 @@ module gvd_top_tb;
     check_coefficients();
   endtask
 
+  // STATUS bit 1 under saturating spikes. Port CLIP_FOCUS is read back to back while samples
+  // flow. Ports 0 and 1 are read only when the samples pause, after a core reset in mid-traffic
+  // and at the end, and the other ports never saturate. After the reset the set's writes are made
+  // again and the streams start over.
+  logic focus_reading = 1'b0;
+  logic clip_finished = 1'b0;
+
+  task automatic read_focus();
+    while (!clip_finished) begin
+      if (focus_reading) begin
+        read(CLIP_FOCUS, 'h001);
+        wait_config();
+      end else @(posedge clk_fabric);
+    end
+  endtask
+
+  task automatic wait_samples(input int count);
+    logic behind;
+    do begin
+      core_cycles(4);
+      behind = 1'b0;
+      for (int p = 0; p < PORTS; p++) behind = behind || next_sample[p] < count;
+    end while (behind);
+  endtask
+
+  task automatic read_every_status();
+    for (int p = 0; p < PORTS; p++) begin
+      read(p, 'h001);
+      read(p, 'h001);
+    end
+    wait_config();
+  endtask
+
+  task automatic run_clipped();
+    int wake;
+    start("clipped");
+    if (clip_pause == 0 || clip_reset_at <= clip_pause) report("the clipped set gives no pause and reset");
+    fork
+      read_focus();
+      begin
+        focus_reading = 1'b1;
+        begin_streams(clip_pause);
+        wait_samples(clip_pause);
+        core_cycles(PIPELINE);
+        focus_reading = 1'b0;
+        wait_config();
+        read_every_status();
+
+        focus_reading = 1'b1;
+        sample_limit = MAX_SAMPLES;
+        wait_samples(clip_reset_at);
+        focus_reading = 1'b0;
+        wait_config();
+        core_reset_fall();
+        fabric_cycles(6);
+        core_reset_rise();
+        wake = restart_edge;
+        restart_edge = -1;
+        quiet_edge = wake;
+        for (int p = 0; p < PORTS; p++) read(p, 'h001);
+        present_request();
+        wait_config();
+        read_every_status();
+        configure(0);
+
+        focus_reading = 1'b1;
+        begin_streams(MAX_SAMPLES);
+        wait_samples(stream_length);
+        focus_reading = 1'b0;
+        drain();
+        read_every_status();
+        clip_finished = 1'b1;
+      end
+    join
+    check_complete();
+    check_coefficients();
+    for (int p = 0; p < PORTS; p++) account_saturations(p);
+    if (clip_checked < CLIP_CHECKED || seen_set == 0 || seen_held == 0 || seen_cleared == 0 || seen_reset == 0 ||
+        seen_quiet == 0)
+      report($sformatf("clipped flag: %0d saturations accounted for (%0d needed), set %0d held %0d cleared %0d reset %0d never saturating %0d, each needs one",
+                       clip_checked, CLIP_CHECKED, seen_set, seen_held, seen_cleared, seen_reset, seen_quiet));
+  endtask
+
   // MAIN
   initial begin
+    void'($value$plusargs("cases=%s", case_folder));
     if (!$value$plusargs("test=%s", test_name)) begin
       report("no +test= given");
       finish_run();
@@ -1277,8 +1541,12 @@ module gvd_top_tb;
       "fifo_full": run_fifo_full();
       "gaps": run_gaps();
       "deskew_live": run_deskew_live();
+      "clipped": run_clipped();
       default: report({"unknown run ", test_name});
     endcase
+    for (int p = 0; p < PORTS; p++) account_saturations(p);
+    $display("clipped flag: %0d saturations accounted for; STATUS reads: set %0d held %0d cleared %0d after a reset %0d never saturating %0d",
+             clip_checked, seen_set, seen_held, seen_cleared, seen_reset, seen_quiet);
     $display("%0d requests answered", responses_seen);
     finish_run();
   end
