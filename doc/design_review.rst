========================
Guangxi-VD design review
========================

The plan was reviewed against the specification before design work, by
working concrete cases through it and recomputing its budgets. Each row
below is a fault shown with a failing case, and each has been fixed in the
Guangxi-VD plan. A later review of the plan found two more cases in the
handling of gaps and resets (S1 and S2).

The last column names the test or run that covers the row, with its figure
and the run that made it. Every figure is at one FEXT tap (``FEXT_TAPS`` =
1 since commit de17742).

* A tile bench run marked passed passed in the tile's sign-off at commit
  b66ee99 (SIGNOFF PASS). There sign-off's bench check passed 12 of 12
  items on the RTL, and its gate-level check 18 of 18 items on the
  netlists. The tile's RTL, bench and cases have not changed since.
* A top bench run marked passed passed in the top's whole sign-off at
  commit f9219a0 (SIGNOFF PASS), and in one at commit 578e6a8 before the
  workload's carry sample. There sign-off's bench check passed 13
  of 13 items on the RTL, with every run in the form that commit e7c8abd
  gave it (the deskew_live run, an access in the first cycle after each
  reset, overflow clears while words are dropped), and its gate-level
  check 18 of 18 items on the netlists.
* A flow figure comes from the flow's own reports on the build of commit
  578e6a8, whose layout equals that of commits e7ff3d6 and bc4a497. An
  own-check figure names its make target and was read on that build.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The work between two dependent ACS steps (estimate, saturation,
       distances, coset sums and minimum) is about 38 gate levels at the slow
       corner, against about 25 that fit in a cycle. Folding the coset sums into
       the ACS instead stretches the loop to 0.8 to 1.05 ns.
     - high
     - Look ahead on the lag-2 symbol. Stage L forms corrected samples for all 32
       branches before the decision, stage B continues per survivor after it.
       Placed timing sets where L ends, and the tile's cells are re-planned after
       the first synthesis.
     - Slow-corner timing of the tile with scan, clock gates, OCV and
       uncertainty. The tile's sign-off at commit b66ee99 gave +31.7 ps of
       setup slack at SS and +15.4 ps of hold slack at FF. The flow of
       commit e7ff3d6 gives +30.5 ps placed and +27.7 ps routed on
       extracted wires. The flat ACS-loop report over all eight instances
       (``make flat-timing-top``) gave +43.0 ps in all eight on the build
       of commit bc4a497, with all 32 of its items met (commit e7ff3d6).
       The top's sign-off at commit f9219a0 gave +71.3 ps of setup slack
       at SS and +9.9 ps of hold slack at FF, with the tiles timed by
       their views
   * - R2
     - With a 12 µm central spine and four columns, a 272 x 209 µm outline
       leaves about 20 µm for both strips. The feeders need about 13 µm and the
       SRAM stacks 17 µm, and 62% is out of reach when only the area outside the
       tiles counts.
     - high
     - Top utilization counts the cells of the top and the tiles and the SRAMs
       over the top's core. Strip widths follow measured areas. The SRAMs stand
       in two side-by-side columns around one FIFO channel, the west column
       mirrored MY.
     - The present top departs from the last sentence of the fix. Since
       commit b9682da the eight SRAMs stand in one column in the east
       strip, placed R0 with their pins (M4, on the west edge) facing a
       FIFO channel of 4.32 µm between the tiles and the column
       (Guangxi-VD plan, section Sizes). Utilization is counted as the fix
       says. The floorplan check (``make floorplan-check-top``, also a CI
       step) measured 60.8% placed and 61.1% after routing against 62%
       with its tolerance of 2 points, on the build of commit bc4a497.
       With two SRAM columns the last routed top reached 58.5% (run
       record Top on the one-tap tile). The top's sign-off at commit
       578e6a8 passed on the one-column floorplan (run record Top with one
       SRAM column)
   * - R3
     - At the west end of the spine, samples, decisions, tile register ports and
       handshakes of eight ports need 896 or more horizontal wires, against 770
       tracks on M2, M4 and M6.
     - high
     - Tiles face their pins outward (R0 in the south row, MX in the north row)
       so each row's buses use its own outer strip, which has no cap. Agents sit
       next to their tile's pins, and one broadcast bus carries the request.
     - Global route of the top and the layout picture. The flow of commit
       e7ff3d6 places the tiles as the fix says. Its global route left an
       overflow of 1,016 before rerouting, then 5 gcell edges over the
       adjusted capacity, and 14 after the repairs before detailed
       routing, all with free tracks.
       The detailed router then ended with no violation, and the routing
       check of the top's sign-off at commit f9219a0 passed 6 of 6 items.
       The routed picture of this floorplan is ``runs/gvd_top_final.png``
   * - R4
     - The feeders drop samples during a core reset, so the tile never advances
       and its gated registers never see the reset. They hold X after power-up
       and old values after a mid-traffic reset.
     - high
     - The synchronous reset is ORed into every clock-gate enable, and the
       configuration write into the enable of each gated coefficient register.
     - The coefficient registers share one gate, whose enable also takes a
       write to any coefficient (Guangxi-VD plan, section Scan and clock
       gating). The tile bench's reset run (core resets in mid-traffic,
       checked against the model in every cycle) and the top bench's
       core_reset run, passed. The four-state reset simulation exists
       (``make reset-check-tile`` and ``make reset-check-top``, each on the
       RTL and on the level's last netlist) and is one of the own checks of
       ``make signoff``. It checks that the valid and ready flags are known
       once reset has acted, not the gated registers themselves. On the
       build of commit 578e6a8 it passed at both levels on RTL and netlist
       (tile: dec_valid, dat_valid and cfg_rvalid known in all 71 cycles;
       top: dec_valid, dat_valid, cfg_in_ready and cfg_out_valid known in
       all 104 cycles). The tile's mutant run leaves one control mutant
       alive (107, the reset of the LMS sample line held off).
       ``make proof-lms-reset`` proves by k-induction that the sample line's
       entries written since reset, the decisions and the history are the
       same without that reset (the tile's sign-off at commit b66ee99)
   * - R5
     - A request caught in flight by ``rst_core_n`` gets an error answer. The
       agent then lines its acknowledge up with a synchronized request that still
       reads 0, sees it become 1, and carries out the write that was refused.
     - medium
     - Either domain's reset clears both toggles of every pair through the
       cross-domain reset synchronizers, and no request crosses while either end
       is in reset.
     - The top bench's core_reset run: a write in flight at three delays
       (0, 3 and 8 core cycles) before the core reset, each answered once
       and the register read back after the release, passed
   * - R6
     - Reading only into an empty output register costs three fabric cycles a
       word. That is 133 M words/s against the 140.6 M written, and with
       ``dat_ready`` high the FIFO overflows after about 1,230 words.
     - medium
     - A read starts whenever the FIFO holds a word and the output register is
       empty or being taken, which reaches 200 M words/s.
     - The top bench's workload run with ``dat_ready`` high: overflow flag
       0 on every port, passed. Its throughput figure was 8 in sign-off's
       bench check in the run record Top on the one-tap tile
   * - R7
     - A core reset with ``dat_ready`` low and a word on offer drops
       ``dat_valid`` within three fabric cycles, so the word vanishes without a
       handshake.
     - medium
     - A core reset clears the FIFO pointers and leaves the output register,
       whose word stays offered until it is taken.
     - The top bench's core_reset_held run: ``dat_ready`` low on four ports,
       the offered word still offered after the core reset, passed
   * - R8
     - The 5-bit deskew field accepts 17 to 31. The feeder then indexes beyond
       its 16 entries, which gives X in RTL and an arbitrary entry in the
       netlist.
     - medium
     - A value above 16 gets a range error, and the register keeps its value.
     - The top bench's deskew run: writes of 17, 31 and 0xFFFF refused
       with the register read back, then every pair of every port through
       every deskew from 0 to 16, passed
   * - R9
     - Judging fullness for each byte, or at the last byte of a word, lets bytes 0
       to 6 overwrite the oldest unread word, or stores the tail of a word whose
       head was dropped.
     - medium
     - Fullness is judged once, at lane 0, and that result enables all eight
       lanes of the word.
     - The top bench's fifo_full run: ``dat_ready`` low past 65 words on
       every port, the first 65 words exact, every later word whole and in
       order, the overflow flag set and cleared, passed
   * - R10
     - The kit's model of ``fakeregfile_64x64`` has a single clock, different
       port names and writes that OR into the old data. A masked write of 0x00
       over 0xA5 would read back 0xA5, and the netlist simulation would not
       elaborate.
     - medium
     - A model of our own with the Liberty pins: two clocks, masked writes that
       replace, and X when one word is read and written in one cycle.
     - The top bench's workload run, whose streams of 2,600 samples a port
       (325 words) pass every FIFO's 64 addresses about five times, passed.
       Gate-level simulation of the top in its sign-off at commit f9219a0
       passed 18 of 18 items
   * - R11
     - Bytes still in the deskew lines and the pipeline, and a partial last
       word, hold the throughput figure to about 7.97 against a target of 8.
     - medium
     - The figure is measured over a steady-state window, and samples go on for
       at least 30 + *d* + 8 cycles after the window closes.
     - The ``FIGURE port_bits_per_cycle`` line of the workload runs of both
       benches, passed. Sign-off's bench figure was 8 for the tile (its
       sign-off at commit b66ee99) and 8 for the top (its sign-off at
       commit f9219a0)
   * - R12
     - With an exchange stage of its own after the ACS, stage B would see the
       survivors a symbol late, and the lag-2 terms would take the wrong
       history.
     - medium
     - Metrics, decisions, the exchange, the partial sums and the look-ahead
       selection are all written by the ACS on one edge.
     - The RTL departs from this fix. On that edge the exchange takes only
       each state's newest point and its decision, and the older entries
       follow one advance later (Guangxi-VD plan, section Implementation).
       All nine tile bench runs, each checked against the model at every
       output in every cycle, passed on the RTL and on the netlists
   * - S1
     - A gap in ``smp_valid`` made the tile deliver one byte and one decision
       twice.
     - medium
     - The valid flags are clocked in every cycle and give one pulse for each
       advance after the fill.
     - The tile bench's gaps run and the top bench's gaps run, which check
       one output per sample, passed
   * - S2
     - The error response promised after a fabric-only reset cannot be given,
       because the handler that would send it is itself reset.
     - medium
     - The error response is limited to core resets. A fabric reset discards
       outstanding requests and responses without an answer, and a write that it
       interrupts may or may not have taken effect.
     - The top bench's fabric_reset run: a fabric reset with a request
       outstanding, the next request answered, and the decisions and
       coefficients still those of the model, passed

The review also showed that the first bound on the 12-bit modulo compare
covered the state metrics alone (a spread of 1,784) and not the sums that
are compared (1,784 + 892 = 2,676, beyond the 2,047 that the compare
allows). The corrected bound of 128 + 2 x 892 = 1,912 is derived in the
Guangxi-VD plan, section State metrics and the modulo compare. The tile
bench's wrap run drives the largest spread that a search found at one
tap, 1,441, and passed in the tile's sign-off at commit b66ee99. The bound
is not reached by that drive, so the run shows the compare right on the
worst drive found, not on the bound.

The tile's implementation departs from the plan's stage table in three
ways (Guangxi-VD plan, section Implementation), and the top's floorplan
has departed from the fix of R2 since commit b9682da. The next section
reviews the design as built, with these departures.

Review of the design as built
=============================

The design as built (the RTL at its freeze, commit 995a23a, the
Guangxi-VD plan and the interface document) was reviewed against the
specification, looking hardest at the four departures from the reviewed
plan: one SRAM column (R2), one clock gate for all coefficients (R4), the
survivor exchange one advance behind (R12) and ``FEXT_TAPS`` = 1. The
review hunted faults that a failing case can show, in ordinary operation,
at limits, under errors, across resets and mode changes and against the
budgets, and was to stop at five serious ones. It found none. Each case
below was suspected, given a bench of its own, and passed on the RTL, so
each row has severity none. Three sentences of the plan and the interface
document were wrong or incomplete, and have been corrected as the rows
give.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 36

   * - Row
     - Case examined
     - Severity
     - Fix
     - Covered by
   * - R13
     - The exchange one advance behind (departure from R12), and the P
       exchange that three and four taps add, at every accepted tap count.
       The tile benches run only at one tap, where the survivors feed only
       the output stage. At two taps the look-ahead reads each survivor's
       newest entry, and at three and four the P sums read the survivors
       through the registered decision, so a stale entry there would change
       decisions. The tile was run at ``FEXT_TAPS`` = 1, 2, 3 and 4 against
       the reference model at every output in every cycle, on four cases
       each: gaps with register reads, writes in the cycle of an LMS update,
       a mixed case (short resets, saturating samples, an access in a third
       of the cycles), and a noiseless channel whose coefficients are
       written before the first sample, decoded from its first byte. Every
       run matched (0 mismatches, 0 decoding errors in 1,481 and 1,782
       bytes). Not a fault.
     - none
     - None to the RTL. The plan, section Reset and the first symbols, says
       the points decided at advance 1 are the lag-3 history of symbol 1
       and act only with two taps or more. By the stage table they are the
       symbol before symbol 0, so they are the lag-2 history of symbol 1 at
       any tap count, and the model and the RTL use them so. The plan now
       reads: "These points are the lag-2 history of symbol 1 and the
       lag-3 history of symbol 2, so coefficients written before the first
       sample act on them at any tap count." The preload case shows that
       this costs no byte on a noiseless channel, and so did 300 such
       channels in the model (lag-2 gains 0.1 to 0.9, FEXT 0 to 0.25)
     - ``taps1_*`` to ``taps4_*`` in ``tests/review/tests.list`` (16 runs
       of ``tests/review/taps_tb.sv``, cases written at run time by
       ``tests/review/gen_taps_cases.py``), passed, about 1 s each
   * - R14
     - One clock gate for all coefficients (departure from R4). With one
       gate that a write also opens, a reset taken while no sample arrives
       might miss gated registers, and a write in a stall, with adaptation
       on and error signs that are not 0, might move other coefficients
       without an advance. After a power-up reset with no sample, every
       register behind the advance gates and the coefficient gate is known
       in four states. A write of ISI2 in a stall, with CTRL at 0x00F1,
       changes ISI2 alone, and the next advance does move coefficients. A
       one-cycle reset in a stall returns every coefficient to 0 and CTRL to
       0x0010. Not a fault. A copy of the tile whose coefficient gate lacks
       the reset term fails this bench at its first check.
     - none
     - None
     - ``coefficient_gate`` (``tests/review/coefficient_gate_tb.sv``),
       passed
   * - R15
     - Resets of each domain alone, overlapping in either order and
       together, in mid-traffic. Each run makes 30 resets with pins that
       change off the clock edges, samples on every port 90% of the cycles,
       ``dat_ready`` in phases of 100%, 60% and 0% (so every FIFO fills and
       drops words), configuration requests 60% of the cycles with
       reserved ops and addresses over the whole map, and the fabric clock
       at a random phase and up to 0.1% off frequency. Checked: every word
       is eight consecutive decoded bytes in order; once a reset has
       reached the read side no new word is offered until both pins are
       high, and then only words decoded after the release; offers and
       responses stay until taken, except across a fabric reset; one
       response per request, in order, with port and address echoed;
       status by the map, with a reset error allowed only near a core
       reset; data 0 with every error; deskew read back as written or
       reset; no unknown control output. Seeds 1 to 3 gave 17,857, 21,084
       and 18,955 words and 1,414, 1,798 and 1,653 responses, and seeds 11
       to 60 also passed once. Not a fault. The one SRAM column (departure
       from R2) changes nothing that an RTL bench sees, and no SRAM
       collision (an unknown word) came up.
     - none
     - None to the RTL. The interface document, section Resets, gives the
       edges of a release but not how long after a falling pin a port
       still moves. We derived it from the plan's reset structure: a core
       reset reaches the FIFO read side within two ``clk_core`` and three
       ``clk_fabric`` edges, so up to two words decoded before the reset can
       still be offered after the word on ``dat_*`` (in a directed case
       they were taken 6.25 and 11.25 ns after the pin fell). The interface
       document, section Core reset alone, now says so. With no allowance
       the bench fails, as its reset check must
     - ``reset_stress_1`` to ``reset_stress_3``
       (``tests/review/reset_stress_tb.sv``), passed, 3 to 6 s each
   * - R16
     - Clock-domain crossings. The sign-off's crossing check leaves Gray
       coding and the stability of qualified data to the bench, and the
       project's benches have no check of either. In the runs of R15 the
       broadcast request word had settled at least 4.28 ns before any agent
       loaded it, and a response at least 5.37 ns before the handler took
       it (the constraints bound these paths at 0.889 ns). Each Gray
       pointer changed one bit at a time, except while its receiving end
       was held in reset. Not a fault.
     - none
     - None to the RTL. The plan, section Reset structure, says that the
       sending end of each Gray pointer is cleared from a return path. The
       read pointer's sending end is cleared by the read side's own reset
       (the fabric reset, or the core reset synchronized into
       ``clk_fabric``), and it is safe because the write side is held in
       reset first, at least 2.33 ns earlier in these runs, since the
       pointer changes two ``clk_fabric`` edges after that reset and the
       write side needs at most four ``clk_core`` edges. The plan now says
       so
     - ``reset_stress_1`` to ``reset_stress_3``, the request and response
       settle checks and the Gray watch of each FIFO, passed

The benches are in ``tests/review/`` and run with ``make review-tests``
(20 runs, about a minute, in CI). With ``make review-bad-inputs`` each run
gets a deliberately wrong expectation (a flipped decision at the hundredth
output, an expected ISI2 of 0x0124 after a write of 0x0123, one decoded
byte of port 3 recorded wrongly), and each then fails through its own
check.

Two cases were examined by reasoning only.

* Latency with gaps. With continuous input the decoded byte register is
  24 + *d* cycles behind the pins, which the top bench asserts. A gap in
  ``smp_valid`` delays every symbol still in the pipeline by its length,
  because a decision needs 18 later samples. The interface states the
  figure for continuous input and allows any gaps.
* ``FEXT_TAPS`` = 1. Two and three taps give 78,724 and 92,277 cells,
  both over the tile's limit of 74,000. R13 shows the RTL right at all
  four values.

The review did not cover the layout side of the one-column floorplan
(timing through the FIFO channel, the SRAM pins, IR drop), which the top's
sign-off judges, nor gate-level behaviour, scan and the netlists. All its
benches run on the RTL.

Release 1.1 review of the look-ahead arithmetic
===============================================

Release 1.1 recovers area and power in the tile at the same function
(section Size and the sizing parameter of the plan). Its change to the
look-ahead (per-survivor terms selected per branch, the offset, widths
from the ranges, survivor entries stored complemented) was reviewed
before its RTL landed, against the specification and the changed plan
alone. The review worked the ranges at one to four taps, the largest
terms (a coefficient of -512 at level +2 gives +1,024), the floor
identity, 300,000 random and extreme cases of the one-tap tree bit by bit,
the saturation boundaries in stage B, the coset balance (400,000 cases
with ties), the first advances after reset and the ACS compare. It found
the four faults below, all in the plan's wording: the RTL already did
what each fix says, and each row names the run that fails when the RTL
is made to do what the faulty text said (a copy of the RTL with that one
change, run on the tile bench and the review benches).

Stage B's saturation (the sample less 127 or plus 128 now replaces the
corrected sample before the 1D results, where three sets of 1D results
were selected before), the LMS error (one sum S, and the sign from
16 v + 15 - S, where two trees were built) and the LMS sample line (a ring
of 19 clock-gated rows without reset, where a shift line of 608 flops
shifted every advance) changed after that review. They got a second
review of their own, on the specification and the plan alone, which
worked the first 40 advances after reset with and without gaps, a core
reset in mid-traffic, configuration writes around the first LMS update,
scan shift and capture through the row gates, four-state simulation with
the rows unknown, and stage B's widths. Its four findings are rows L5 to
L8, again all in the plan's wording.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Odd survivor entries are stored complemented. Reset to 0 like
       every other register, an odd entry holds the point (-1, -1, -1,
       -1). Through the fill, output register O then reads 0xFFF and data
       byte 0x02 at advances 0, 2 to 14 where the stage table gives 0,
       and at three or four taps the first LMS update and P(1) read that
       point as history.
     - high
     - The plan now says that odd entries reset to all ones, the stored
       form of the reset point. The RTL did so
     - With odd entries reset to 0, all 16 runs ``taps1_*`` to
       ``taps4_*`` of ``make review-tests`` fail (``ERROR cycle 7: valid
       0/0 symbol fff byte 02, model 0/0 000 00``). The locked tile bench
       passes all nine runs on that copy, because it compares outputs
       only while they are valid
   * - L2
     - The operand list at two to four taps could be read with P both in
       the offset and in the history pair (a sum one too low), or with
       every 11-bit term sign-inverted but only 4 x 1,024 in the offset
       (3,072 too high at two taps).
     - medium
     - The plan now lists the operands for each tap count: P joins the
       offset at one and two taps and the history pair (in ones'
       complement) at three and four. Only the four lag-2 terms are
       sign-inverted, and lag-3 terms are sign-extended
     - ``taps2_*`` to ``taps4_*``, passed. With P also in the history at
       two taps, ``taps2_collide`` and ``taps2_mixed`` fail
   * - L3
     - At one tap five operands take three compressors, whose carries
       have three free low bits, against up to four missing ones (a lag-2
       point of four positive levels). With y = 0 and an ISI coefficient
       of 7 the sum is one low, x = -1 where 0 is required.
     - low
     - The plan now says that the last one is the carry-in of the final
       adder. The RTL did so
     - With that carry-in dropped, ``taps1_collide`` and ``taps1_mixed``
       fail. The locked tile bench passes all nine runs on that copy
   * - L4
     - Stage B cannot decide saturation from the unsaturated corrected
       sample alone: y = 127, S = 2,048 and y = -1, S = 0 both give -1,
       the first saturating (x = 0) and the second not (x = -1).
     - low
     - The plan now says that L hands B the sample with the corrected
       sample, and that B takes the estimate as their difference. The RTL
       did so (the symbol sample register)
     - With the estimate taken from the corrected sample alone, five of
       the 20 review runs fail, ``taps3_mixed``, ``taps4_collide`` and
       ``taps4_mixed`` among them. The locked tile bench passes all nine
       runs on that copy

   * - L5
     - The plan listed every tile register as 0 at reset but for the
       exceptions named, and the ring's one-hot row select was not among
       them. A select of 0 never opens a row gate and reads y = 0 at every
       advance: with c_isi[0] = 0, y(2) = 32, D(2) = +1 the error is 0,
       but read as 0 it is -32 and c_isi[0] steps to -1.
     - high
     - The plan now says that the select resets to row 0 and that advance
       *k* reads and writes row *k* mod 19. The RTL did so
     - With the select reset to 0, 12 of the 20 review runs fail, every
       ``taps3_*`` and ``taps4_*`` run among them. The locked tile bench
       passes all nine runs on that copy
   * - L6
     - The plan took the LMS error's sign from 16 v + 15 - S alone, which
       is wrong where the estimate saturates: with c_isi[0] = 500, two FEXT
       coefficients of 308 and all lag-2 levels +2, S = 2,240, y = 98,
       a = -1, the error is +3 but the rule gives -145.
     - medium
     - The plan now takes the sign of v - 127 or v + 128 where S lies
       outside -2,048 to 2,047. The RTL did so
     - With the saturation test removed, ``taps2_mixed``, ``taps3_mixed``
       and ``taps4_mixed`` fail. The locked tile bench passes all nine
       runs on that copy
   * - L7
     - The row gates stood behind "the LMS gate", which the plan did not
       define. Had the ring run on the coefficient registers' clock, whose
       gate also opens on a configuration write, a write in a gap would
       overwrite the oldest row (y(22) replaced by y(40) at advance 40).
     - medium
     - The plan now says that the LMS clock is the pipeline's, gated by
       the advance or the reset alone. The RTL did so
     - With the LMS on the coefficient clock, ``taps1_mixed`` to
       ``taps4_mixed`` fail. The locked tile bench passes all nine runs on
       that copy
   * - L8
     - The plan's list of flops without reset named the sample rows but
       not the synchronizers and spare flops, and its proof of the sample
       line's lost reset no longer had a reset to lose. No check showed
       that a row reaches the error signs only once written after reset.
     - low
     - The plan lists every flop without reset. The proof sets the LMS
       beside a copy whose rows reset and shows by k-induction that every
       row written since the reset, the row select, the decision and the
       history agree in both; its probe script checks on the RTL's text
       that the sign registers load only from these and only under the
       fill flag
     - ``make proofs`` (``proof-lms-reset``), passed, and its bad input
       (the fill flag one advance early) fails

The locked tile bench misses the faults of L1, L3 to L7 on the copies
above, and the review benches catch each. The rows are listed with the
mutant results in the README, section Verification.

Release 1.2
-----------

The clipped flag of release 1.2 and its metal-only ECO (Guangxi-VD plan,
section Release 1.2; interface, section The clipped flag) were reviewed
before the ECO script was fixed, on the specification, the changed
interface and the ECO plan, by working reads that meet a saturation,
resets of either domain, the fill, gaps, scan shift through the new flops
and their clock and hold. The review found four faults, all in the
documents' wording; the RTL gave the outcome that each row now states.
Release 1.2 ran each row's bench on its patched RTL. From release 2.0 the
benches of E1, E2 and E4 are among the design review's in
``tests/review`` and run on the RTL under ``make review-tests`` (each
must pass) and ``make review-bad-inputs`` (each must fail with
``+bad``). E3's bench measured the ECO tile's chain 5 and went with the
ECO; the grade's chains are checked by the scan shift check (row S5).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A STATUS read that meets a saturation. Let *e* be the LMS edge
       of a single saturation, with the flag clear before it. A read
       whose access cycle begins at *e* returns 0x0001 and the next read
       0x0003. A read whose access cycle begins at *e* + 1 returns 0x0003
       and clears the flag, so a read three edges later returns 0x0001.
       The Guangxi-VD interface, section The clipped flag, gives the
       outcome at *e* only by inference ("1 from edge *e* + 1 on" beside
       "clears it at the edge that ends that cycle", which for that read
       is *e* + 1). Its second bullet says that every read from *e* + 1
       "or later" returns 1, which the clear on a read contradicts. An
       implementation that sets the flag at *e* itself returns 1 at *e*
       and 0 at *e* + 1, and meets the same words. The section also says
       that "the specification allows up to four cycles", and the plan
       "within the specification's four cycles", but the specification
       gives no latency for the flag. A checker built to accept four
       cycles would pass a flag set at *e* + 3
     - medium
     - None to the RTL. The interface now gives the outcome of each
       read: one whose access cycle begins at *e* or earlier returns the
       flag as it was before the saturation, and the next read returns 1.
       From *e* + 1 every read returns 1 until a read or a core reset
       clears the flag. The four-cycle sentence is gone from both documents
     - ``clipped_read_meets_event`` of ``make review-tests``, passed
       on the patched RTL: reads at access cycles *e* - 1, *e*, *e* + 1
       and *e* + 2 gave 0x0001 then 0x0003, 0x0001 then 0x0003, 0x0003
       then 0x0001 and 0x0003 then 0x0001. With ``+bad`` it fails
   * - E2
     - A fabric reset that interrupts a STATUS read. Port 0's flag is set
       and samples stop, so no LMS edge can set it again. A STATUS read
       of port 0 moves on ``cfg_in``, the agent passes it to the tile,
       and ``rst_fabric_n`` falls in the cycle in which the tile takes it.
       The tile executes the read and clears the flag, the handler is
       reset before the acknowledgement reaches it, and no response is
       given. After the reset the next STATUS read returns 0x0001, so the
       saturation has been reported by no response. The plan, section
       Release 1.2, says that no saturation is lost, and the interface,
       section Fabric reset alone, speaks only of interrupted writes
     - low
     - None to the RTL. Clearing the flag only on a delivered response
       needs an acknowledgement from the fabric domain, which a
       metal-only change cannot add. The interface, section Fabric reset
       alone, now says that a STATUS read that the reset interrupts may
       have cleared the clipped flag without reporting it, and the plan's
       claim holds only for reads that are answered
     - ``clipped_fabric_reset``, passed on the patched RTL: the read
       reached the tile, no response came, and the next read answered
       0x00010001. With ``+bad`` it fails
   * - E3
     - The shift mode after the ECO. The flag's six flops are stitched
       into tile chain 5 between ``u_registers.request_addr[2]`` and
       ``u_output.output_valid``. A one shifted into ``scan_in[5]`` after
       a flush leaves ``scan_out[5]`` after 497 edges, against 491 in
       release 1.1, and the other seven chains are unchanged. The
       interface, section The clipped flag, says that nothing else
       changes at any port in any cycle, which is false in the shift
       mode at the tile's ``scan_out[5]`` and the top's
       ``scan_out[8t+5]``. The plan, section Release 1.2, says that the
       chain grows by two. The scan shift checks (``make
       scan-check-tile`` and ``scan-check-top``) take their chain lengths
       from release 1.1's tile DEF, and on the ECO tile's netlist with
       those lengths the tile's check fails with 61 wrong and 6 unknown
       bits of 1,024
     - medium
     - The interface limits the sentence to the functional mode and
       states that chain 5 of each tile is six flops longer in the shift
       mode. The plan's scan bullet follows the ECO, and the scan shift
       checks of the ECO tile and of the top that holds it read their
       lengths from the ECO's DEF (``make own-checks-eco``). With those lengths the ECO netlist
       passes the tile's check (8 chains of up to 497 flops), so the six
       inverting stages shift correctly
     - ``clipped_scan_length`` on the ECO tile's routed netlist, passed:
       chain 5 has 497 flops and the others release 1.1's lengths. With
       ``+bad`` (release 1.1's length for chain 5) it fails, and on
       release 1.1's netlist chain 5 has 491
   * - E4
     - The plan, section Release 1.2, still describes one event flop fed
       by the OR of the four saturation tests (``clipping``,
       ``clip_event``), two spare flops on one leaf, 16 gates and "four
       gates and about 30 µm of wire after a test". On that structure
       the ECO run's path report gave -37.6 ps of setup at the slow
       corner into the event flop (from ``u_lms.history[13]`` through the
       sum S, a saturation test and four spare gates, arrival 1,078.6 ps
       against 1,041.0 ps required). The patched RTL now registers each
       pair's test in a flop of its own (``saturated_seen``, four flops
       without reset) and the LMS edge in another (``lms_edge``), six
       flops in all, on two clock leaves. The plan's section Resets and
       mode changes lists the flops without reset, and these are not
       among them. After a reset edge from an unknown start they read x
     - medium
     - None to the RTL. The flag's own flops reset and ``lms_edge`` is 0
       from the reset on, so an unknown test never reaches ``clipped``.
       The plan's Function, Logic, Clock, Scan and Timing bullets now
       follow the RTL and the ECO, and its section Reset and the first
       symbols lists the saturation flops
     - ``clipped_unreset``, passed on the patched RTL: after one reset
       edge from an unknown start the four flops read x while
       ``lms_edge`` and ``clipped`` are 0, the first STATUS read answers
       0x0000 and the flag stays known through the fill. With ``+bad`` it
       fails. The ECO run on six flops gave +29.6 ps of setup and +13.2
       ps of hold (release 1.1: +30.3 and +15.9 ps)

Release 2.0, the 1.25 GHz grade
-------------------------------

The grade's plan (Guangxi-VD plan, section The 1.25 GHz grade) was
reviewed before its first sign-off, on the specification and the changed
plan alone, by working its budgets, the ACS compare at the modulo wrap,
hold at FF, the IR drop at the higher power, the decision outputs, the
FIFO at the new clock ratio and the goals. The review found three faults.
It found the rest sound: the grade moves no logic across a register, so
resets, the fill, the flag's cycle, a read that meets a saturation and
the clock gates keep release 1.2's cycles; the compare's bound of 1,912
does not depend on the period; the FIFO drains 200 M words/s against
156.25 M written; the decision outputs keep 373 ps for their own path.
The review's IR arithmetic (about 2.28% at the top with bumps every
50 µm) led to the pitch of 40 µm in the plan. The design review's
reset-stress bench, run at 800 ps, later found a fault that the review
had not (row S6); it is fixed in the grade's RTL. The fix was reviewed
again, on the specification, the change and the plan's section Reset
structure, by reasoning from the RTL and by directed and swept
simulations in a scratch folder: the reset-stress bench at seeds 1 to 40,
pulses of the minimum 20 ns at 800, 850 and 889 ps, resets released and
asserted again within 0 to 20 ns, core periods from 820 to 880 ps, a full
FIFO with its overflow flag set through each kind of reset, and the ports
of the old and the new RTL side by side with no reset. No run within the
specification failed. Pulses of 12 ns or more passed and pulses of 9 ns or
less lost data words, against the specification's minimum of 20 ns. The
review found one weakness of the bench (row S7) and a comment in the reset
controller that said "at least one fabric edge after" where the two
registers fall on the same edge (corrected).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S3
     - The tile output budget. The plan kept 500 ps outside the tile for
       every output. Release 1.2's top at 800 ps meets tile 3's
       decisions into its feeder with 13.6 ps to spare while the tile
       uses 220.7 ps inside, so the top's part already takes 538.7 ps.
       A tile that spends its whole budget (273 ps inside) passes its
       own sign-off and leaves the top 38.7 ps short, and no register
       can be added at a fixed latency of 24 + *d*
     - high
     - The data outputs (``dec_*``, ``dat_*``, ``cfg_*``) get 565 ps
       outside the tile, from the first build of the grade, whose top
       needs up to 553.8 ps (tile 3's ``dec_symbol``) as flat timing
       measures it, with 11 ps in hand; the tile keeps 208 ps. The scan
       outputs keep 500 ps
     - ``make flat-timing-top`` holds every tile instance's output buses
       to the budget: the required time at each tile pin from the top's
       worst path against period + mean clock arrival - 27 ps - budget.
       On release 2.0's build every bus of every instance meets it, the
       worst needing 495.9 ps (tile 0's ``dat_byte``; 88 items of the
       flat check met, build of commit c1e2dd9; the grade's first top
       build needed up to 507.2 ps). Its bad inputs
       fail: a budget of 400 ps (at 500 ps six buses of the first build
       failed), a tile output left open, a bus with no pin and a missing
       figure (``make bad-input-checks-top``)
   * - S4
     - Utilization against the die goals. The first build of the grade
       put 8,236 µm² of routed cells into a 12,567 µm² tile, 67.0%
       against 66%. At exactly 66% the tile die would be 12,746 µm²,
       over the goal of 12,740 µm², and with a channel of 3.24 µm and
       outer strips of 9.18 µm the top die would be 120,593 µm² at
       61.4%. No tile size meets 66%, 62% and both die goals exactly at
       once
     - medium
     - None to the targets. The floorplan sizes the tile from its
       synthesized area at 66% with the growth of release 1.1, and the
       routed tile lands within the floorplan check's two points of 66%.
       The top counts its taps and growth from its last placed run and
       keeps outer strips of 8.64 µm, so that its die stays under the
       goal at 62% (run record The 1.25 GHz grade)
     - The floorplan check (``make floorplan-check-tile``,
       ``floorplan-check-top``) and sign-off's goals on the grade's
       build (commit c1e2dd9): tile 67.9% after routing
       (68.4% with spare cells), die 12,616 µm² against 12,740; top 62.8%
       (63.3%), die 119,698 µm² against 119,950. The top's global route
       leaves 7 gcell edges one track over capacity (open item)
   * - S5
     - The scan ports. Release 1.2's tile chain 5 holds 497 inverting
       stages. The grade places and stitches its chains again, so their
       lengths change (the grade's tile has four chains of 492 flops and
       four of 491),
       and a marker shifted through chain 5 comes out at another shift
       and polarity than in release 1.2. The plan's claim that every
       port behaves as in release 1.2 holds only in the functional mode
     - low
     - The interface limits the claim to the functional mode and says
       that the chains belong to each release's netlist. The
       integration notes give the grade's chain lengths
     - ``make scan-check-tile`` and ``scan-check-top`` shift through
       every chain of the grade's netlists with the lengths of its DEF:
       passed on the build of commit c1e2dd9 (8 chains of up to
       492 flops at the tile, 72 of up to 989 at the top, 128 bits each
       compared). Shifted against release 1.2's chain description
       (chain 5 of 497), the tile's check fails (``make
       bad-input-checks-tile``)
   * - S6
     - Resets at the grade's clock ratio. The review found the FIFO's
       reset order sound at 800 ps for a fabric reset. The design
       review's reset-stress bench, run at 800 ps, shows the core
       reset's side failing: under random resets of either domain a
       FIFO's Gray write pointer jumps to 0 while its read side still
       runs (81 times over three seeds), 84 delivered words differ from
       the model, and the handler twice takes an agent's response within
       0.8 ns of its change. The same bench passes at 889 ps on the
       same RTL, so the reset scheme's order rests somewhere on the
       ratio of the two clocks
     - high
     - Fixed in the RTL (commit a312d30). The cause: the write side's
       reset also took the fabric reset as seen in the core domain, and
       the core's return path started from the core reset as seen in the
       fabric domain, so both reached the write pointer and the
       acknowledge and response registers without waiting for the
       fabric's receiving ends (the earlier scratch change had left the
       first of these in place). The core's return path now starts from
       ``fabric_held_n``, a fabric register that falls with the read
       sides' resets and the handler's view of a core reset; the
       acknowledge, response and write-pointer resets come from that path
       alone; each FIFO's write side is held at once by ``write_rst_n``
       and cleared later by ``write_clear_n`` (Guangxi-VD plan, section
       Reset structure)
     - ``reset_stress_1`` to ``reset_stress_3`` of ``make review-tests``
       pass at 800 ps on the fixed RTL (0 mismatches; 19,805 to 23,427
       words and 1,396 to 1,791 responses a seed) and fail with ``+bad``
       (``make review-bad-inputs``); on the first build's RTL they
       failed. Run once more, outside CI, from a scratch list: seeds 4 to
       11 at 800 ps and seeds 1 to 3 with the bench's period set to
       889 ps, all passed; a monitor added to the bench holds a
       FIFO's write side, from the second core edge of its hold, to no
       SRAM write, no overflow event and no pointer change, and fails on
       a copy of the FIFO whose write side ignores the hold
   * - S7
     - The reset-stress bench's word check. After a reset the bench took
       the earliest run of decoded bytes that matches a word. When the
       last byte before the reset equals the first bytes after it, the
       first word was pinned one byte early and every later word of the
       port failed: seen in the review's sweep copy of the bench (seed 212
       at 889 ps, with a reset asserted again within 6 ns of a release),
       ``word from byte 15549 offered after a reset that ended at byte
       15550``, where bytes 15549 to 15557 were all 0x00. A false
       failure of the bench, not of the design
     - low
     - After a reset, an unaligned word is first looked for among the
       bytes decoded after the reset, and only then from where the last
       word ended
     - ``reset_stress_1`` to ``reset_stress_3`` pass with the changed
       check and fail with ``+bad`` (``make review-tests``, ``make
       review-bad-inputs``); the sweep copy's seed 212 passed with the
       same change

Release 2.1, the deep FIFO
--------------------------

The derivative's plan (Guangxi-VD plan, sections Receive FIFO and Release
2.1, the deep FIFO), the changed interface and the changed top RTL were
reviewed before the derivative's sign-off, on the specification and those
documents, by tracing the FIFO's pointers and full test at the new width,
by directed simulations of the FIFO and of the top, by recomputing the
floorplan's figures from the build's report, and by reading the new
SRAM's abstract. The review was to stop at five faults and found five.
It found the rest sound: 129 words are kept with ``dat_ready`` low from
empty and the 130th is dropped whole with one overflow event; the FIFO is
full at exactly 128 unread words by the synchronized pointer and never
holds more; every pointer step changes one bit through the wraps at 128
and 256; an overflow clear that meets a drop leaves the flag set; the
crossing constraints and the sign-off crossing list match the 8-bit
pointers by pattern, and 800 ps is far below the pointers' change
interval; the wrapper and the bench's SRAM model have 7-bit addresses and
the Liberty's pins and mask polarity; the SRAM stack, the strips and the
pin offsets are as the plan gives them; nothing of the tile's RTL, flow,
constraints or sign-off configuration changed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - SRAM pin access. In ``fakeregfile_128x64`` the M4 supply rails
       start 0.048 µm from the west edge, where the signal pins end at
       0.024 µm (the 64x64's start at 0.096 µm). The first detailed
       route of the derivative's top ended with 2,560 violations left,
       "this layout does not close", 2,504 of them at the SRAMs' pin
       edge (M4 spacing, shorts and end-of-line keep-out): the router
       dropped a via onto each pin and put the via's M4 area patch into
       the array, onto a rail
     - high
     - M5 is kept clear over each SRAM's pin edge, from 0.048 µm outside
       to 0.036 µm inside (the two M5 tracks nearest the pins), so that
       each pin leaves on M4 and its via stands west of the array
       (``sram_pin_keepout`` in the top's settings, applied by the
       floorplan script to every SRAM found by master)
     - The top's detailed route of the same placement ends with 0
       violations (flow report check ``flow_report_top_drc``, which CI
       runs on every landing); DRC in the top's sign-off
   * - D2
     - The top bench did not check the depth. With ``FIFO_KEPT`` still
       65, ``+test=fifo_full`` passed on the 128-word build and also on a
       copy of the top with ``FIFO_DEPTH`` set to 64
     - medium
     - The bench keeps 129 words with ``dat_ready`` low from empty and
       fails when the word after them is kept; its FIFO-full and
       workload stimulus are written by the model at the built depth
     - ``+test=fifo_full`` of the top bench passes on the RTL and fails
       on a 64-deep build and on a bench that expects 130 words
   * - D3
     - No bench filled the FIFO while the read pointer stood between 128
       and 255. A copy of the FIFO that decodes the synchronized read
       pointer without its bit 7 passed the top bench and the
       reset-stress benches, yet held more than 128 unread words for
       1,739 cycles and delivered 130 wrong words (the first at word
       2,108) in a bench that fills at every pointer position
     - medium
     - The design review's deep-FIFO bench (``deep_fifo``) fills and
       drains the FIFO through 11 wraps at 128 and 10 at 256, checks
       every delivered word, and holds the unread count to the depth
     - ``deep_fifo`` and ``deep_fifo_64`` of ``make review-tests`` pass
       and fail with ``+bad`` (``make review-bad-inputs``); it fails the
       copy above, one with Gray bit 7 tied low and one with the address
       cut to 6 bits
   * - D4
     - The reset-stress bench watched 7 of the 8 pointer bits. Its watch
       ports were 7 bits wide and it sliced eight 8-bit pointers at
       ``7*p``, so the held-pointer check read the wrong bits and never
       saw port 7. A copy of the bench that forces ``u_fifo0.read_gray``
       through a two-bit change while the write side runs passed
     - medium
     - The watch takes the pointer width from the depth, the held-pointer
       check slices 8-bit pointers, the gaps between resets last up to
       3 µs so that pointers wrap whole and FIFOs overflow, and the bench
       fails below 30 pointer wraps or 30 overflowed FIFOs a run, or if the
       FIFO's pointers have another width than the depth gives
     - ``reset_stress_1`` to ``reset_stress_3`` of ``make review-tests``
       pass (0 mismatches; 71 to 96 pointer wraps and 56 to 72 FIFOs
       overflowed between resets a seed) and fail with ``+bad``; with
       release 2.0's gaps at 128 words they give 8 wraps and fail the
       floor; the forced
       two-bit change, run once on a copy of the changed bench outside
       the project, failed it ("read pointer d3 to 52 while the write
       side runs")
   * - D5
     - The depth parameter was not checked. ``gvd_top`` with
       ``FIFO_DEPTH`` 64 did not elaborate from the project's file list
       (no ``gvd_sram_64x64``), and depths of 100 or 256 elaborated
       silently on the 64-word wrapper: at 256 the address was cut to 6
       bits and the deep-FIFO bench failed at word 65
     - low
     - ``gvd_fifo`` takes the 128-word wrapper at 128, the 64-word one
       at 64, and stops elaboration with an error for any other depth;
       the 64-deep build takes ``gvd_sram_64x64`` and the bench's 64x64
       model from its own file list
     - ``deep_fifo_64`` runs the FIFO at 64 from that list (65 words
       kept, passes, fails with ``+bad``); the simulator refuses
       ``-G DEPTH=100`` with the FIFO's elaboration error
