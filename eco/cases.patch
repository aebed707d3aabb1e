diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 43411bd..57367d8 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -4,15 +4,17 @@
 Tile cases, tile_<run>.hex, hold one 128-bit record per clk_core cycle for gvd_tile_tb: the
 inputs applied before the rising edge, the byte that the sample carries, and the model's outputs
 after that edge. Record 0 is a header with the cycle count, the first cycle whose decoded byte must
-equal the sent byte, the decoding errors allowed after it, and flags.
+equal the sent byte, the decoding errors allowed after it, and flags. Cases of the clipped flag
+also mark each edge at which the model registers a saturated LMS estimate.
 
 Top cases are sample streams for gvd_top_tb. top_<set>.hex holds, after its header record, one
 256-bit word of samples for the eight ports per valid sample; top_<set>_expect.hex holds the
 model's decisions and bytes for each port in order, 20 bits a port; top_<set>_config.hex lists the
 write requests made before the first sample and at each deskew change; top_<set>_final.hex lists
-coefficient reads with the model's values after given sample counts. top_live_switch.hex lists the
-deskew changes made while samples flow, and the decisions and bytes of every sample at which each
-change may take effect.
+coefficient reads with the model's values after given sample counts; top_<set>_events.hex lists the
+samples whose LMS edge registers a saturated estimate. top_live_switch.hex lists the deskew changes
+made while samples flow, and the decisions and bytes of every sample at which each change may take
+effect.
 
 Run from the repository root: python3 tests/gen_cases.py
 """
@@ -26,7 +28,7 @@ from pathlib import Path
 ROOT = Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT / "model"))
 
-from gvd_model.arithmetic import ROUNDING, SAMPLE_MAX, SAMPLE_MIN, to_signed  # noqa: E402
+from gvd_model.arithmetic import ROUNDING, SAMPLE_MAX, SAMPLE_MIN, pair_estimate, to_signed  # noqa: E402
 from gvd_model.channel import Channel, pack_sample, random_bytes, unpack_sample  # noqa: E402
 from gvd_model.tile import TileModel, fext_address  # noqa: E402
 from gvd_model.top import Feeder  # noqa: E402
@@ -89,6 +91,8 @@ class TileCase:
         self.data_check_from = 0
         self.data_errors_allowed = 0
         self.figure = False
+        self.events = None               # saturation registered at each cycle's edge, when marked
+        self.clip_check = 0              # FLAG_CLIP_CASES or FLAG_NO_CLIP
 
     def cycle(self, **inputs):
         entry = {"rst_n": 1, "smp_valid": 0, "smp_data": 0, "cfg_valid": 0, "cfg_write": 0,
@@ -135,6 +139,12 @@ class TileCase:
 
 INPUT_NAMES = ("rst_n", "smp_valid", "smp_data", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata")
 
+# Header flags
+FLAG_FIGURE = 1                  # print the throughput figure
+FLAG_EVENTS = 2                  # records mark the saturations, and STATUS bit 1 is judged from them
+FLAG_CLIP_CASES = 4              # the run must show every case of the clipped flag
+FLAG_NO_CLIP = 8                 # the run must show no saturation and at least 20 STATUS reads
+
 
 def simulate(cycles, track_spread=False, watch=None):
     """Run the tile model and return the outputs seen after each cycle's edge.
@@ -156,14 +166,14 @@ def coefficient_list(model):
     return isi + [fext[v][a][t] for v in range(4) for a in range(4) for t in range(FEXT_TAPS) if a != v]
 
 
-def pack_tile_record(entry, out):
+def pack_tile_record(entry, out, event=0):
     fields = [
         (1, entry["rst_n"]), (1, entry["smp_valid"]), (32, entry["smp_data"]),
         (1, entry["cfg_valid"]), (1, entry["cfg_write"]), (8, entry["cfg_addr"]), (16, entry["cfg_wdata"]),
         (1, entry["sent_known"]), (8, entry["sent_byte"]),
         (1, out["dec_valid"]), (12, out["dec_symbol"]), (1, out["dat_valid"]), (8, out["dat_byte"]),
         (1, out["cfg_rvalid"]), (16, out["cfg_rdata"]), (2, out["cfg_status"]),
-        (18, 0),
+        (1, event), (17, 0),
     ]
     return pack(fields, 128)
 
@@ -207,10 +217,15 @@ def decoding_errors(case, outputs, from_cycle):
 
 
 def write_tile_case(case, outputs):
+    flags = FLAG_FIGURE * case.figure | case.clip_check
+    events = case.events or [0] * len(case.cycles)
+    if case.events is not None:
+        flags |= FLAG_EVENTS
     header = pack([(32, len(case.cycles)), (32, case.data_check_from),
-                   (32, case.data_errors_allowed), (16, int(case.figure)), (16, 0)], 128)
+                   (32, case.data_errors_allowed), (16, flags), (16, 0)], 128)
     lines = [f"{header:032x}"]
-    lines += [f"{pack_tile_record(entry, out):032x}" for entry, out in zip(case.cycles, outputs)]
+    lines += [f"{pack_tile_record(entry, out, event):032x}"
+              for entry, out, event in zip(case.cycles, outputs, events)]
     path = CASES / f"tile_{case.name}.hex"
     path.write_text(BANNER + "\n".join(lines) + "\n")
     return path
@@ -575,8 +590,252 @@ def tile_converge():
     return case, outputs
 
 
+# SATURATED LMS ESTIMATES
+# With CLIP_COEFFICIENTS, pairs 0 and 1 at level +2 give pair 0 a lag-2 estimate sum of 2,052, and
+# pairs 0, 1 and 3 at +2 give pair 3 one of -3,064. With SELECTIVE_COEFFICIENTS pair p weighs
+# pairs p and p + 1 (mod 4) by 511, so levels of +2 on those two saturate pair p alone. With
+# FULL_COEFFICIENTS of pair p, +2 on every pair gives it a sum of 4,096. Two symbols after a spike
+# the samples carry the estimates, so the decisions follow the samples exactly and the LMS edge of
+# that later symbol registers one saturation.
+CLIP_COEFFICIENTS = [(0x10, 511), (fext_address(0, 1, 0), 511),
+                     (0x13, -512), (fext_address(3, 0, 0), -512), (fext_address(3, 1, 0), -512)]
+SELECTIVE_COEFFICIENTS = [(address, 0) for address in COEFFICIENT_ADDRESSES]
+SELECTIVE_COEFFICIENTS += [(0x10 + pair, 511) for pair in range(4)]
+SELECTIVE_COEFFICIENTS += [(fext_address(pair, (pair + 1) % 4, 0), 511) for pair in range(4)]
+STATUS = 0x01
+
+
+def full_coefficients(pair):
+    return [(address, 511 if address in (0x10 + pair, *(fext_address(pair, other, 0) for other in range(4) if other != pair))
+             else 0) for address in COEFFICIENT_ADDRESSES]
+
+
+def spike(levels, writes):
+    """The sample of a spike at the given levels and its echo two symbols later, for the
+    coefficients that writes leave."""
+    isi = [0] * 4
+    fext = [[[0] * FEXT_TAPS for _ in range(4)] for _ in range(4)]
+    for address, value in writes:
+        if address in ISI_ADDRESSES:
+            isi[address - 0x10] = value
+        else:
+            offset = address - 0x40
+            fext[offset >> 4][(offset >> 2) & 3][offset & 3] = value
+    echo = [pair_estimate(pair, [levels], isi, fext, FEXT_TAPS) for pair in range(4)]
+    return pack_sample([32 * level for level in levels]), pack_sample(echo)
+
+
+SPIKES = (spike((2, 2, 0, 0), CLIP_COEFFICIENTS), spike((2, 2, 0, 2), CLIP_COEFFICIENTS))
+
+
+def spiked(length, positions, kind=SPIKES[0]):
+    """Level-0 samples with a spike at each position."""
+    words = [0] * length
+    for position in positions:
+        words[position], words[position + 2] = kind
+    return words
+
+
+def saturation_edges(case):
+    """Cycle indices whose edge registers a saturation in the model."""
+    events = []
+    simulate(case.cycles, watch=lambda model: events.append(model.clip_event))
+    return [index for index, event in enumerate(events) if event]
+
+
+def status_answers(case, outputs, first=0):
+    """(request cycle, value) of every STATUS read answered from cycle first on."""
+    answers = []
+    for index in range(first, len(case.cycles) - 1):
+        entry = case.cycles[index]
+        if entry["cfg_valid"] and not entry["cfg_write"] and entry["cfg_addr"] == STATUS:
+            out = outputs[index + 1]
+            if out["cfg_rvalid"]:
+                answers.append((index, out["cfg_rdata"]))
+    return answers
+
+
+def tile_clipped():
+    """The clipped flag: set by a saturation and held through later samples and other accesses,
+    cleared by a read, saturations registered at the edges that begin and end a read's access
+    cycle, each pair saturating alone and at a sum of 4,096, adaptation on, and resets in
+    mid-traffic."""
+    case = TileCase("clipped", seed=10)
+    case.reset()
+    case.read(STATUS)
+    for address, value in CLIP_COEFFICIENTS:
+        case.write(address, value)
+
+    # set, then held through 300 samples, a CTRL read, a STATUS write and an idle bus that shows
+    # STATUS, then cleared by a read
+    held = case.stream(spiked(400, [40]))
+    case.read(STATUS)
+    case.read(STATUS)
+    case.idle(3)
+
+    # the edges of an access cycle, at both spike kinds and with gaps between samples
+    edges = [case.stream(spiked(40, [4], SPIKES[number % 2]), idle_chance=0.3 * (number >= 3), longest_gap=2)
+             for number in range(6)]
+    burst = case.stream(spiked(40, [4]))
+    adapting = len(case.cycles)
+    case.write(0x00, ctrl(adapt=1, step=4))
+    case.stream(spiked(60, [10, 30], SPIKES[1]))
+    case.write(0x00, ctrl(adapt=0, step=4))
+    case.stream([0] * 10)
+
+    # each pair alone, then each pair at a sum of 4,096 with the others' coefficients at 0
+    alone = []
+    for address, value in SELECTIVE_COEFFICIENTS:
+        case.write(address, value)
+    for pair in range(4):
+        levels = tuple(2 if other in (pair, (pair + 1) % 4) else 0 for other in range(4))
+        alone.append(case.stream(spiked(40, [4], spike(levels, SELECTIVE_COEFFICIENTS))))
+    for pair in range(4):
+        writes = full_coefficients(pair)
+        for address, value in writes:
+            case.write(address, value)
+        alone.append(case.stream(spiked(40, [4], spike((2, 2, 2, 2), writes))))
+
+    # resets while samples flow: at the LMS edge of a saturation for one and two cycles, one edge
+    # after it, and with the flag set
+    resets = []
+    for delay, length in ((0, 1), (0, 2), (1, 2), (60, 2)):
+        for address, value in CLIP_COEFFICIENTS:
+            case.write(address, value)
+        resets.append((case.stream(spiked(200, [30])), delay, length))
+    case.idle(40)
+
+    # reads placed from the model's saturation edges
+    events = saturation_edges(case)
+
+    def event_after(cycle):
+        return next(edge for edge in events if edge > cycle)
+
+    # intended clipped bit of each STATUS read, by request cycle
+    intended = {}
+
+    def read_status(cycle, flag):
+        case.attach(cycle, False, STATUS)
+        intended[cycle] = flag
+
+    first = event_after(held)
+    for index in range(first + 1, first + 200):
+        case.cycles[index]["cfg_addr"] = STATUS
+    case.attach(first + 100, False, 0x00)
+    case.attach(first + 150, True, STATUS, 0x0002)
+    read_status(first + 200, 1)
+    for number, start in enumerate(edges):
+        edge = event_after(start)
+        offset = (-1, 0, 1)[number % 3]
+        read_status(edge + offset, int(offset == 1))
+        read_status(edge + offset + 6, int(offset != 1))
+    edge = event_after(burst)
+    for cycle in range(edge - 4, edge + 5):
+        read_status(cycle, int(cycle == edge + 1))
+    read_status(event_after(adapting) + 40, 1)
+    for start in alone:
+        read_status(start + 2, 0)
+        read_status(event_after(start) + 2, 1)
+
+    # Samples flow through each reset. A read follows in the first cycle after it and another 30
+    # cycles later.
+    for start, delay, length in resets:
+        at = event_after(start) + delay
+        for index in range(at, at + length):
+            case.cycles[index]["rst_n"] = 0
+        read_status(at + length, 0)
+        read_status(at + length + 30, 0)
+        events = saturation_edges(case)
+    print(f"tile clipped: {len(events)} saturations")
+
+    case.events = []
+    outputs, _ = simulate(case.cycles, watch=lambda model: case.events.append(model.clip_event))
+    case.clip_check = FLAG_CLIP_CASES
+    answers = {cycle: value >> 1 for cycle, value in status_answers(case, outputs) if cycle in intended}
+    if answers != intended:
+        raise SystemExit(f"tile clipped: STATUS reads answer {answers}, intended {intended}")
+    return case, outputs
+
+
+def tile_unclipped():
+    """A decoding workload with adaptation and a reset in mid-traffic, whose estimates never
+    saturate, with STATUS read throughout."""
+    case = TileCase("unclipped", seed=11)
+    channel = crosstalk_channel(isi=0.2, fext=0.06, noise=3.0, spread=0.4, seed=11)
+    data, words = coded_stream(2000, 11, channel)
+    case.reset()
+    case.read(STATUS)
+    case.write(0x00, ctrl(adapt=1, step=2))
+    case.stream(words[:1200], data[:1200], idle_chance=0.1)
+    case.reset(2, smp_valid=1, smp_data=words[1200])
+    first = case.stream(words[:800], data[:800], idle_chance=0.1)
+    case.attach(first, False, STATUS)
+    case.attach(first + 1, True, 0x00, ctrl(adapt=1, step=2))
+    case.idle(24)
+    case.sprinkle_reads(8, len(case.cycles), 0.05, [STATUS] * 16 + COEFFICIENT_ADDRESSES)
+    case.events = []
+    outputs, _ = simulate(case.cycles, watch=lambda model: case.events.append(model.clip_event))
+    case.clip_check = FLAG_NO_CLIP
+    if any(case.events):
+        raise SystemExit("tile unclipped: an estimate saturates")
+    if len(status_answers(case, outputs)) < 20:
+        raise SystemExit("tile unclipped: fewer than 20 STATUS reads")
+    return case, outputs
+
+
+class LimitProbe(TileModel):
+    """Tile model that lists each coefficient and direction in which an LMS update goes past a limit."""
+
+    def __init__(self, **kwargs):
+        self.limits_passed = set()
+        super().__init__(**kwargs)
+
+    def _lms_update(self):
+        if self.adapt and self.step_size:
+            for pair in range(4):
+                direction = self.step_size * self.error_signs[pair]
+                for aggressor in range(4):
+                    if aggressor == pair:
+                        value = self.isi[pair] + direction * self.symbol_signs[0][pair]
+                    else:
+                        value = self.fext[pair][aggressor][0] + direction * self.symbol_signs[0][aggressor]
+                    if value > 511 or value < -512:
+                        self.limits_passed.add((pair, aggressor, value > 0))
+        return super()._lms_update()
+
+
+def tile_limits():
+    """LMS at the largest step from coefficients next to the limits, so that every coefficient is
+    updated past each limit and saturates."""
+    case = TileCase("limits", seed=12)
+    source = case.random
+    case.reset()
+    for number in range(12):
+        for address in COEFFICIENT_ADDRESSES:
+            case.write(address, source.choice((505, 509, -506, -510)))
+        case.write(0x00, ctrl(adapt=1, step=15))
+        if number % 2:
+            words = [pack_sample([source.choice((-64, -32, 0, 32, 64)) for _ in range(4)]) for _ in range(150)]
+        else:
+            words = [source.getrandbits(32) for _ in range(150)]
+        start = case.stream(words)
+        case.sprinkle_reads(start, len(case.cycles), 0.05, COEFFICIENT_ADDRESSES)
+        case.write(0x00, ctrl(adapt=0, step=15))
+        for address in COEFFICIENT_ADDRESSES:
+            case.read(address)
+    case.idle(4)
+    probe = LimitProbe(fext_taps=FEXT_TAPS)
+    outputs = []
+    for entry in case.cycles:
+        probe.step({key: entry[key] for key in INPUT_NAMES})
+        outputs.append(probe.outputs())
+    if len(probe.limits_passed) != 2 * 16:
+        raise SystemExit(f"tile limits: LMS passes only {len(probe.limits_passed)} of the 32 limits")
+    return case, outputs
+
+
 TILE_CASES = [tile_workload, tile_gaps, tile_reset, tile_regmap, tile_collide, tile_saturate,
-              tile_wrap, tile_ties, tile_converge]
+              tile_wrap, tile_ties, tile_converge, tile_clipped, tile_unclipped, tile_limits]
 
 
 # TOP STREAMS
@@ -619,10 +878,13 @@ class TopSet:
         self.segment = segment
         self.setup = setup or [[] for _ in range(PORTS)]
         self.checkpoints = sorted(set(checkpoints) | {count})
+        self.pause = 0                   # clipped run: samples pause here, and a core reset follows
+        self.reset_at = 0                # when this many have been sent again
 
 
-def port_stream(at_pins, schedule, segment, setup, checkpoints, rewrites, model=TileModel):
-    """Decisions, bytes, coefficient snapshots and the coefficient limits reached by one port."""
+def port_stream(at_pins, schedule, segment, setup, checkpoints, rewrites, model=TileModel, events=None):
+    """Decisions, bytes, coefficient snapshots and the coefficient limits reached by one port.
+    events, if given, collects the samples whose LMS edge registers a saturation."""
     feeder = Feeder()
     tile = model(fext_taps=FEXT_TAPS)
     tile.step(rst_n=0)
@@ -645,6 +907,8 @@ def port_stream(at_pins, schedule, segment, setup, checkpoints, rewrites, model=
         if seen["dec_valid"]:
             outputs.append((seen["dec_symbol"], seen["dat_byte"]))
         limits.update(value for value in coefficient_list(tile) if value in (511, -512))
+        if events is not None and tile.clip_event:
+            events.append(tile.advances - 1)
 
     # Samples pause while the deskew changes, so the feeder and the tile are emptied first.
     def flush():
@@ -671,6 +935,7 @@ def write_top_set(top):
     expected = []
     snapshots = []
     top.limits = []
+    top.events = []
     for port in range(PORTS):
         if top.words:
             words = top.words[port]
@@ -679,8 +944,10 @@ def write_top_set(top):
         initial = top.schedule[0][port]
         at_pins = skewed(words, [max(initial) - delay for delay in initial]) if not top.segment else words
         rewrites = {segment: writes[port] for segment, writes in top.rewrites.items()}
+        events = []
         outputs, coefficients, limits = port_stream(at_pins, [step[port] for step in top.schedule], top.segment,
-                                                    top.setup[port], top.checkpoints, rewrites)
+                                                    top.setup[port], top.checkpoints, rewrites, events=events)
+        top.events.append(events)
         pins.append(at_pins)
         expected.append(outputs)
         snapshots.append(coefficients)
@@ -731,9 +998,18 @@ def write_top_set(top):
                 word = (1 << 80) | (checkpoint << 48) | (request_word(0, port, address) << 16) | signed16(value)
                 lines.append(f"{word:021x}")
     (CASES / f"top_{top.name}_final.hex").write_text(BANNER + "\n".join(lines) + "\n")
+    write_events(top.name, top.events, top.pause, top.reset_at)
     return top.count, outputs
 
 
+def write_events(name, events, pause=0, reset_at=0):
+    """Record 0 holds a mark at [48], the pause and reset sample counts of the clipped run and the
+    event count, then one line per saturation: [18:16] port, [15:0] sample."""
+    lines = [(1 << 48) | (pause << 32) | (reset_at << 16) | sum(map(len, events))]
+    lines += [(port << 16) | sample for port in range(PORTS) for sample in events[port]]
+    (CASES / f"top_{name}_events.hex").write_text(BANNER + "\n".join(f"{line:013x}" for line in lines) + "\n")
+
+
 # CARRY THROUGH THE ESTIMATE ADDER
 # A branch's corrected sample is the sum 16 x sample + 15 - S, where S is the estimate sum with the
 # rounding constant. When S is one below a rounding step and the corrected sample lies exactly on a
@@ -926,6 +1202,8 @@ def live_port_stream(at_pins, deskew, setup, pair, value, first, last):
         seen = tile.outputs()
         if seen["dec_valid"]:
             outputs.append((seen["dec_symbol"], seen["dat_byte"]))
+        if tile.clip_event:
+            raise SystemExit("top live: an estimate saturates, and the set's event list is empty")
 
     # The feeder applies its delay to the sample in its input register, which is sample s in the
     # step that takes sample s + 1.
@@ -1032,11 +1310,51 @@ def top_live():
     for port, switch, index, (symbol, byte) in differences:
         lines.append(f"{(2 << 62) | (port << 59) | (switch << 43) | (index << 27) | (symbol << 8) | byte:016x}")
     (CASES / f"top_{name}_switch.hex").write_text(BANNER + "\n".join(lines) + "\n")
+    write_events(name, [[] for _ in range(PORTS)])
     top_live.differences = len(differences)
     return LIVE_SAMPLES, outputs
 
 
-TOP_SETS = [top_workload, top_sweep, top_sweep_again, top_plain, top_live]
+CLIP_PORTS = 4
+CLIP_SAMPLES = 2400
+CLIP_PAUSE = 1200
+CLIP_RESET = 1800
+
+
+def top_clipped():
+    """Saturating spikes on ports 0 to 2 and never a saturation on the others. Port 0 saturates
+    twice early and once before the core reset, port 1 three times, port 2 every 80 samples;
+    port 3 holds the saturating coefficients on level-0 samples, and ports 4 to 7 adapt on coded
+    streams."""
+    spikes = [
+        [(60, 0), (150, 1), (1500, 0)],
+        [(300, 1), (1000, 0), (1700, 1)],
+        [(position, number % 2) for number, position in enumerate(range(40, CLIP_SAMPLES - 40, 80))],
+        [],
+    ]
+    words = []
+    for port in range(CLIP_PORTS):
+        stream = [0] * CLIP_SAMPLES
+        for position, kind in spikes[port]:
+            stream[position], stream[position + 2] = SPIKES[kind]
+        words.append(stream)
+    channels = [crosstalk_channel(isi=0.12, fext=0.04, noise=2.0, spread=0.3, seed=500 + port) for port in range(PORTS)]
+    words += [coded_stream(CLIP_SAMPLES, 510 + port, channels[port])[1] for port in range(CLIP_PORTS, PORTS)]
+    deskews = [(0, 0, 0, 0), (4, 0, 9, 1), (0, 3, 0, 5), (2, 2, 2, 2), (0, 0, 0, 0), (16, 0, 3, 8), (1, 1, 0, 0), (5, 6, 7, 8)]
+    setup = [list(CLIP_COEFFICIENTS) for _ in range(CLIP_PORTS)]
+    setup += [[(0x00, ctrl(adapt=1, step=2))] for _ in range(CLIP_PORTS, PORTS)]
+    top = TopSet("clipped", 180, CLIP_SAMPLES, channels, [deskews], setup=setup, words=words)
+    top.pause = CLIP_PAUSE
+    top.reset_at = CLIP_RESET
+    result = write_top_set(top)
+    for port in range(PORTS):
+        expected = [position + 21 + max(deskews[port]) for position, _ in spikes[port]] if port < CLIP_PORTS else []
+        if top.events[port] != expected:
+            raise SystemExit(f"top clipped: port {port} saturates at samples {top.events[port]}, not {expected}")
+    return result
+
+
+TOP_SETS = [top_workload, top_sweep, top_sweep_again, top_plain, top_live, top_clipped]
 
 
 def main():
