===============
Guangxi-VD plan
===============

Guangxi-VD decodes the eight receive ports of a short-reach, four-pair
copper PHY. Every port carries the code of IEEE Std 802.3, Clause 40
(Physical Coding Sublayer, Physical Medium Attachment and baseband medium,
type 1000BASE-T), a four-dimensional eight-state trellis code over PAM5
whose encoding is given in subclause 40.3.1.3. Each pair runs at 1.125 GBd,
so a port delivers one 4D symbol, or 8 data bits, in every cycle of the
1.125 GHz core clock. That is 9 Gb/s a port and 72 Gb/s for the block.

On short cables far-end crosstalk (FEXT) is the main impairment. Each
survivor of the decoder therefore cancels FEXT from the other three pairs,
and the second-postcursor ISI of its own pair, using its own decision
history. The front end's equalizers shape the first postcursor to zero, so
cancellation starts at the second symbol back.

The block is an ASAP7 hard macro, ``gvd_top``. It contains eight hardened
copies of one tile, ``gvd_tile`` (instances ``u_tile0`` to ``u_tile7``, one
per port), and eight ``fakeregfile_128x64`` SRAMs (``fakeregfile_64x64``
up to release 2.0, section Release 2.1, the deep FIFO). The specification plans
about 325,000 cells, about 37,000 in each tile and about 28,000 of the
top's own. Synthesis gives a larger tile, because the look-ahead was not
counted in the plan. The tile is built with one FEXT tap (``FEXT_TAPS`` =
1), and section Size and the sizing parameter gives the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Contents
   * - Tile
     - Per-survivor estimators of lag-2 ISI and of FEXT from the other
       three pairs, branch-metric units, an eight-state add-compare-select
       (ACS) array, register-exchange survivors 16 symbols deep, and
       sign-sign LMS adaptation of the coefficients that the survivors
       share. No memories.
   * - Top
     - One feeder per port that registers the samples and deskews the pairs
       by up to 16 symbols, one two-clock masked 128x64 SRAM per port used
       as the receive FIFO, and the configuration handler with one register
       agent per port.

Each port has a sample input (4 x 8 bits and a valid), a final-decision
output to the front end's tail cancellers (12 bits and a valid), and a
64-bit valid/ready stream of decoded data on the fabric clock.
Configuration travels as in-band packets on 32-bit valid/ready streams,
one into the block and one out of it. Every port, register and word format is given in the
Guangxi-VD interface document.

Number formats and the code
===========================

Samples and symbols
-------------------

A sample is 8-bit two's complement. PAM5 level *a* (-2 to +2) sits at
32 *a*, so the five levels sit at the sample values -64, -32, 0, 32
and 64. A symbol is one pair's
level, stored as 3-bit two's complement. A 4D point is 12 bits with pair
*k* in bits [3k+2:3k].

Subsets
-------

The subset partition is that of Clause 40. We call its two 1D subsets A
and B (the standard's Y and X).

=======  ==============  ========
Subset   Sample values   Levels
=======  ==============  ========
A        -64, 0, +64     -2, 0, +2
B        -32, +32        -1, +1
=======  ==============  ========

Each 4D subset is the union of two cosets, written as the 1D subset of
each pair with pair 0 first. Coset 0 has pair 0 in B and coset 1 is its
complement. The last column counts the 4D points of the subset with
levels in -2 to +2.

======  ========  ========  ======
Subset  Coset 0   Coset 1   Points
======  ========  ========  ======
D0      BBBB      AAAA      97
D1      BBBA      AAAB      78
D2      BBAA      AABB      72
D3      BBAB      AABA      78
D4      BAAB      ABBA      72
D5      BAAA      ABBB      78
D6      BABA      ABAB      72
D7      BABB      ABAA      78
======  ========  ========  ======

Trellis
-------

The trellis has eight states. Leaving state *s* on branch *b* (0 to 3),
the next state is ``4*(s & 1) + b`` and the branch carries subset
``2*(b XOR (s >> 1)) + (s & 1)``. Even states therefore emit the even
subsets and odd states the odd ones. Entering state *ns*, predecessor *j*
(0 to 3) is state ``2*j + (ns >> 2)`` on subset
``2*((ns & 3) XOR j) + (ns >> 2)``. States 0 to 3 share the predecessors
0, 2, 4 and 6, and states 4 to 7 share 1, 3, 5 and 7.

=====  ============  ============  ============  ============
State  Branch 0      Branch 1      Branch 2      Branch 3
=====  ============  ============  ============  ============
0      0, D0         1, D2         2, D4         3, D6
1      4, D1         5, D3         6, D5         7, D7
2      0, D2         1, D0         2, D6         3, D4
3      4, D3         5, D1         6, D7         7, D5
4      0, D4         1, D6         2, D0         3, D2
5      4, D5         5, D7         6, D1         7, D3
6      0, D6         1, D4         2, D2         3, D0
7      4, D7         5, D5         6, D3         7, D1
=====  ============  ============  ============  ============

Each entry gives the next state and the subset. The structure of this
trellis and the subset partition follow Clause 40. The numbering of states
and branches is ours.

Bit labeling
------------

The labeling of the 64 points within a subset is the project's own. It
is not the standard's mapping, so the data bytes of this block do not
match those of a Clause 40 transmitter. The decided points do not depend
on the labeling, which only maps a point to its byte.

The point list of subset *k* holds every 4D point with levels in -2 to +2
whose pattern is either coset of *k*, sorted by energy (the sum of the
squared levels), then by (a0, a1, a2, a3) ascending with a0 most
significant. Its first 64 entries are indices 0 to 63.

The reference encoder, used only by the model and the benches, starts in
state 0. For data byte Sd[7:0] in state *s* it sets Sd[8] = ``s & 1``,
takes subset ``2*Sd[7:6] + Sd[8]`` and branch ``Sd[7:6] XOR (s >> 1)``,
and sends entry Sd[5:0] of that subset's list. The inverse map in the
tile takes a decided point to its subset *k* by its pattern, sets
Sd[7:6] = ``k >> 1`` and Sd[5:0] to the point's index in the list, or to 0
for a point outside the first 64.

Estimates, rounding and saturation
----------------------------------

A coefficient is 10-bit two's complement with 9 fraction bits (-512 to 511
in units of 2^-9). Because a symbol sits at 32 *a*, the term c x 32a / 512
equals c x a / 16, so every term is exact in units of 1/16 of a sample LSB.

For survivor *s*, pair *p* and symbol *n* the estimate is

    c_isi[p] x a(s,p,n-2) + sum over q != p and t < FEXT_TAPS of
    c_fext[p][q][t] x a(s,q,n-2-t)

where a(s,q,m) is the level of pair *q* at symbol *m* in the history of
survivor *s*. Each product is a selection of 0, +-c or +-2c.

* The sum S is formed in units of 1/16 LSB with the rounding constant 8
  added.
* The estimate is S shifted right arithmetically by 4 (floor), which
  rounds half up, and then saturated to -128 to +127.
* The corrected sample x is the sample minus the estimate. It is 9-bit
  signed (-255 to +255) and is not saturated.

Distances and branch metrics
----------------------------

* 1D decisions round half up. In A the level is +2 for x >= 32, -2 for
  x < -32 and 0 otherwise. In B it is +1 for x >= 0 and -1 otherwise.
* The 1D distance is abs(x - 32 x level). Its largest value is 191 in A
  and 223 in B (x = -255).
* A coset sum adds the four pairs' distances in that coset's subsets, at
  most 4 x 223 = 892.
* A subset metric is the smaller coset sum, and a tie takes coset 0. The
  decided point of the subset is the chosen coset's four 1D decisions.
* A branch metric is the subset metric of the branch's subset, so it lies
  in 0 to 892.

State metrics and the modulo compare
------------------------------------

State metrics are 12 bits modulo 4,096 and reset to 0 in every state.
The ACS forms ``metric[s_j] + bm(s_j, k_j)`` modulo 4,096 for the four
predecessors, takes the smallest, and on a tie the lowest *j*. Metric m1
is less than m2 when ``(m1 - m2) mod 4096 >= 2048``. This compare is right
as long as the true difference of the compared sums is below 2,048.

We bound that difference as follows.

1. For any *x*, the distances to the nearest A and B points differ by at
   most 32, since A and B interleave at a spacing of 32. Two coset sums
   on one set of corrected samples therefore differ by at most 4 x 32 =
   128, and so do two subset metrics. All four branches that leave one
   state use that survivor's corrected samples, so their branch metrics
   differ by at most 128.
2. States 0 to 3 share their predecessors, and so do states 4 to 7. If
   state *a* takes predecessor *p*, a state *b* of the same group could
   have taken *p* too, so ``m'(b) <= m(p) + bm(p to a) + 128 = m'(a) + 128``.
   Within a group the spread is at most 128 after every step.
3. Across the groups, state *b* of the upper group gets at most
   ``m(q) + 892`` for any odd *q*, and state *a* of the lower group gets at
   least ``m(p)`` for its even predecessor *p*. The previous step's groups
   each hold two even and two odd states, so an odd *q* with
   ``m(q) - m(p) <= 128`` exists. The same holds with the groups swapped.
   The spread of all eight metrics is then at most 128 + 892 = 1,020. At
   reset all metrics are 0.
4. The sums compared at one state differ by at most the metric spread plus
   the branch-metric spread, 1,020 + 892 = 1,912.

So the compared sums differ by at most 128 + 2 x 892 = 1,912, which is
below 2,048 with 136 to spare.

The bound is not reached. For any x the A and B distances add up to at
most 191 + 223 = 414, and a branch metric is the smaller of two coset
sums with complementary letters, so it is at most 4 x 414 / 2 = 828. The
892 of a single coset sum never reaches the compare, and the tighter
bound is 128 + 2 x 828 = 1,784.

A search over coefficients and drives looks for the largest spread that
can be reached. At one FEXT tap it found a drive with a spread of 1,441,
which the tile bench's wrap run applies from reset before extreme samples
wrap the metrics at least 20 times. At three taps it found 1,636, which
the reference model's metric test drives. The same drive with 11-bit
metrics changes decisions, so that test tells a too-narrow compare from a
correct one. Neither drive reaches 1,784.

The compare keeps the current best predecessor and replaces it only by a
later one whose sum is strictly smaller. At a difference of exactly 2,048
each metric counts as less than the other. The bound keeps that case out
of every compare.

Tile
====

Advance and pipeline
--------------------

The input register I takes ``smp_valid`` in every cycle and ``smp_data``
when it is valid. A cycle in which I holds a valid sample is an advance.
In an advance with symbol *k* in I, the pipeline steps P(k+1), L(k), B(k-1)
and A(k-2). Without an advance every pipeline register holds its value.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Advance (symbol in I)
     - Work for symbol *n*
   * - I
     - *n*
     - Input register, which holds sample *n* during advance *n*.
   * - P
     - *n-1*, with A(n-3)
     - For each of the 8 survivors, the sum of the terms of lag 4 and more
       plus the rounding constant. The values come from the survivors
       before A(n-3) and are exchanged by the A(n-3) decisions like the
       survivors. With one or two taps there is no such term, and P is
       the rounding constant alone.
   * - L
     - *n*, with A(n-2)
     - Look-ahead. For each of the 32 branches (predecessor *s*, next
       state *ns*, subset *k*), the lag-2 point is the decided point of
       subset *k* in the candidate set that A(n-2) uses for *s*, the lag-3
       point is the newest survivor entry of *s* (with two taps or more),
       and P comes from *s*. The rounded estimate is subtracted from
       sample *n*. The A(n-2) decisions then select the corrected samples
       of each *ns*, written on that edge.
   * - B
     - *n+1*, with A(n-1)
     - For each survivor, saturation of the estimate, the 1D distances,
       coset sums, the 8 subset metrics and their decided points,
       registered as candidates.
   * - A
     - *n+2*
     - Each state takes the candidate set of the survivor it chose in the
       previous ACS (a 4:1 mux on the registered decision), adds, compares
       its four predecessors modulo 4,096, and on one edge writes metrics,
       decisions, the register exchange, P and the L selection.
   * - O
     - *n+18*
     - The oldest survivor entry of state 0 (depth 16) and its data byte
       from the inverse map, in the output registers.

The register exchange holds 16 entries of 12 bits for each state. A(m)
writes survivor *ns* as point *m* followed by entries *m-1* to *m-15* of
its chosen predecessor.

Implementation
--------------

The RTL departs from the stage table in three ways, for timing and area.
None of them can be seen at the tile's ports, where every output equals
that of the stage table in every cycle.

* Candidates are stored compactly. For each survivor, stage B registers
  the 8 subset metrics (10 bits), one coset bit per subset, and the 1D
  decisions of each pair in A and in B as up and down bits. That is 104
  bits a survivor against the 8 x (10 + 12) = 176 of the stage table. The ACS rebuilds the decided
  point of each branch from the coset bit and the up and down bits.
* The survivor exchange runs one advance behind. On the edge of A(m) the
  register exchange takes only each state's newest point and its
  decision. The older entries are stored as they were before A(m) and
  are selected by that registered decision in the next advance. This
  keeps the late decisions off the 180 exchange multiplexers of each
  state. With three or four taps the partial sums P are exchanged the same
  way, with a decision register of their own.
* Stage L hands stage B the corrected sample before saturation (sample
  minus the unsaturated estimate), in as many bits as its range needs:
  10 bits at one tap (-384 to 383) and 11 at two to four taps (-960 to
  959 at four), together with the sample itself. B recovers the estimate
  as the sample less that value, and where the estimate lies outside -128
  to 127 it puts the sample minus 127 or plus 128 in place of the 9-bit
  corrected sample before the 1D results. The look-ahead then has no
  saturation on its 32 branches, and its sum and the subtraction from the
  sample form one carry-save tree.
* Odd survivor entries are stored complemented, and reset to all ones,
  which is the stored form of the reset point (level 0 on every pair).
  The kit's scan flops have only an inverted output, so each entry reads
  the one before it without an inverter. The register exchange's outputs
  are the true points.

The datapath is built as follows.

* The decisions leave the compare one-hot. The one-hot winner selects the
  new metric, the newest survivor point and the look-ahead's corrected
  samples directly. The decision is registered twice in binary, one copy
  for the metric multiplexers of the ACS loop and one for the point
  multiplexers that feed the look-ahead.
* The arithmetic is chosen by path. The ACS compare uses parallel-prefix
  (Kogge-Stone) adders, and the six metric differences of each group of
  states come from the metric registers alone, so they are ready before
  the candidate multiplexers settle. Every other carry-propagate adder
  (the look-ahead's, stage B's and the LMS error's) is left to synthesis,
  which builds it for the time its path leaves. The look-ahead sums its
  terms in carry-save form, and the LMS error sums its terms in a Wallace
  tree of 3:2 compressors. Stage B adds the distances in pairs and decides
  each subset's coset beside the sums, from the differences of the A and
  B distances.

Look-ahead arithmetic
---------------------

The corrected sample of pair *p* on a branch is x = y - floor(S / 16),
where S is P plus every term in 1/16 of a sample step. That equals
floor((16 y + 15 - S) / 16), so the look-ahead adds terms with their
levels negated to an offset and keeps the top bits of the sum. Nothing
is subtracted after the tree.

* Offset. With one or two taps P is the rounding constant, the same for
  every survivor, so the offset 16 y + 15 - P is formed once for each
  pair. With three or four taps each survivor's P enters the branch's
  tree in ones' complement and the offset is 16 (y + 1).
* Lag-2 terms. A lag-2 point has in each pair either its 1D decision in
  A (-2, 0 or +2) or its decision in B (-1 or +1), and the four branches
  that leave one predecessor differ only in which of the two each pair
  takes. So for each survivor, victim pair and pair the look-ahead forms
  two negated terms, one from the A decision and one from the B decision
  of the candidate set that the survivor's state uses (256 terms of 11
  bits). Each branch then takes one of the two for each pair, by its
  subset's coset-0 pattern and the coset bit.
* Terms enter in ones' complement with their missing ones in the free
  low bits of the carries. Each 11-bit term enters with its sign bit
  inverted and without sign extension, and the offset carries the
  constant -4 x 1024 that this leaves, so the upper bits of the tree add
  only the offset and the carries.
* Width. The sum is exact in 14 bits at one tap (the magnitude of
  16 y + 15 - S is at most 6,143) and in 15 at two to four taps. The corrected sample is the sum's
  bits from 4 up.

The operands of one branch's tree are listed below. The history is one
carry-save pair with one carry for each predecessor: its negated lag-3
terms (sign-extended, no constant) and, at three or four taps, its P in
ones' complement. Every missing one of a negated term sits in a free low
bit of a compressor's carries, and the last one is the carry-in of the
final adder.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Taps
     - Operands
     - Compressors
     - Ones
   * - 1
     - offset 16 y + 15 - P - 4,096, four lag-2 terms
     - 3 (three levels)
     - 4
   * - 2
     - offset 16 y + 15 - P - 4,096, four lag-2 terms, history pair
     - 5 (four levels)
     - 5
   * - 3, 4
     - offset 16 (y + 1) - 4,096, four lag-2 terms, history pair with P
     - 5 (four levels)
     - 5

With one tap the tile has no lag-3 or later FEXT terms, so the P stage
holds only the rounding constant and the look-ahead sums the four lag-2
terms of each pair.

Why the lag-2 symbol is looked ahead
------------------------------------

The ACS recursion has one cycle. The estimate for symbol *n* needs each
survivor's symbol at *n-2*, which the ACS of *n-2* decides, and the ACS of
*n* needs the branch metrics. Exactly one cycle, that of ACS(n-1), lies in
between. The chain from the estimate through saturation, subtraction,
distances, coset sums and the minimum is about 38 gate levels. At the slow
corner about 25 fit in a period, after 27 ps of uncertainty, clock to
output, setup and 5% OCV are taken from 889 ps (estimate, about 30 ps a
level). Moving the coset sums into the ACS instead would stretch the loop
to an estimated 0.8 to 1.05 ns.

So stage L works per branch before the lag-2 decision is known, and stage B
works per survivor after it. The boundary between L and B is chosen from
placed timing. Because L works on 32 branches instead of 8 survivors, the
lag-2 arithmetic grows fourfold. We first estimated 15,000 to 20,000 cells
a tile for it, and synthesis later gave the look-ahead about 50,000 at
three taps (section Size and the sizing parameter).

The ACS loop itself holds the 4:1 candidate mux, a 12-bit add, the four-way
modulo compare, the select, and the fan-out of each decision to the
exchange muxes.

Coefficient sets
----------------

The coefficients that shape symbol *n* are those held during the advance
in which P(n) is formed. Stage L uses a copy of the coefficients taken at every
advance, so it sees the same set as P did for that symbol. The
coefficients are shared by the 8 survivors.

LMS adaptation
--------------

Adaptation is sign-sign on the final decisions. D(m) is the final decision
of symbol *m* (the O register) and y(m) is the sample of symbol *m* as it
entered the tile, held in a delay line aligned to D(m). The history
D(m-1) to D(m-1-FEXT_TAPS) is held in registers that reset to 0.

The delay line is a ring of 19 rows of 32 bits. A one-hot row select
resets to row 0, so advance *k* (counted from 0 after reset) reads row *k*
mod 19 as y(k-19) and writes the new sample into it, and the select then
moves on. The LMS clock is the pipeline's, gated by the advance or the
reset and by nothing else, so the ring takes exactly one sample an
advance. Each row has a clock gate of its own behind it, enabled by its
select, so one row is clocked in an advance where a shift line would
clock all 608 flops. The rows have no reset: a row is read 19 advances
after it was written, and the error signs take y(m) only once the output
register holds a valid symbol, 18 advances after reset, by which time
every row read has been written since the reset.

1. In the advance after D(m) is written to O, the error of pair *p* is
   e_p(m) = y_p(m) - est_p(m) - 32 a_p(m). The estimate is formed from
   D(m-2) and older with the coefficients present in that advance, with the
   rounding and saturation above. The sign of each error (-1, 0 or +1) and
   the needed symbol signs are registered in that advance. The LMS forms
   the sum S once. Where the estimate does not saturate (S from -2,048 to
   2,047) the error's sign is that of floor((16 v + 15 - S) / 16), which is
   0 for 16 v + 15 - S from 0 to 15, with v = y - 32 a, and otherwise that
   of v - 127 or v + 128, so one tree serves both the saturation test and
   the sign.
2. In the next advance, if adaptation is enabled, c_isi[p] steps by
   step x sign(e_p) x sign(a_p(m-2)) and c_fext[p][q][t] by
   step x sign(e_p) x sign(a_q(m-2-t)). Results saturate to -512 to 511. A
   coefficient does not change when either sign is 0.

The history registers shift and the ring takes one sample at every
advance, during the fill too, so the first errors take the output register's
contents from the fill as older decisions. The sign registers hold while
the output register holds no valid symbol. They are 0 from reset, so no
coefficient moves before the first valid error.

The update applied in an advance uses the enable and step held in CTRL
during that cycle. A configuration write to a coefficient in the cycle of
its update wins and the update is lost. A read in that cycle returns the
value from before the update.

Outputs, fill and latency
-------------------------

The output written at advance *k* is symbol *k-18*, valid for *k* >= 18,
with advances counted from 0 after reset. ``dec_valid`` and ``dat_valid``
are registered in every cycle, and each goes high for a single cycle after
every advance that writes a valid symbol. A pause in ``smp_valid`` thus
cannot repeat a byte or a decision, and once the pipeline is full each
valid sample yields one output.

With continuous input, a sample at the tile pins in cycle *c* gives its
decision and data byte at the tile outputs in cycle *c* + 20.

=====================================  ======
Item                                   Cycles
=====================================  ======
I, L and B                             3
A(n) and the exchange to depth 16      16
O                                      1
Tile                                   20
=====================================  ======

STATUS.filled rises on the edge of advance 18, the same edge that
registers the first ``dec_valid`` pulse.

Reset and the first symbols
---------------------------

At reset every tile register is 0 (survivor entries, metrics, candidates,
P and the coefficients), except the LMS step, which is 1, the odd
survivor entries, stored complemented, and the LMS sample rows, which have
no reset (section LMS adaptation). Since release 1.2 the four
``saturated_seen`` flops of the clipped flag have no reset either (section
Release 1.2). Because stage A
runs two advances behind the input register, the ACS takes two steps
before symbol 0 reaches it, and the reference model keeps both.

* At advance 0 every candidate is 0. All decisions are 0, and every
  survivor takes the point (0, 0, 0, 0).
* At advance 1 every survivor takes the candidates of a corrected sample
  of 0 on all four pairs. Subset D1, for example, decides (0, 0, 0, +1)
  with metric 32. These points are the lag-2 history of symbol 1 and the
  lag-3 history of symbol 2, so coefficients written before the first
  sample act on them at any tap count.
* P is 0 rather than 8 for symbol 0. This is harmless, because the
  history of symbol 0 is all zero and its estimate is 0 whatever the
  coefficients.

Register port
-------------

The tile has a register port on the core clock with an 8-bit address and
16-bit data. It takes at most one access a cycle and answers two cycles
after the request. ``cfg_rdata`` and ``cfg_status`` load only with a
response and hold their values otherwise. The port holds CTRL (adaptation
enable and step), STATUS (filled), the four ISI coefficients and the FEXT
coefficients of the configured taps. The map, its reset values and its errors are in the
Guangxi-VD interface document, section Tile registers.

Top
===

Feeders and deskew
------------------

Each port's feeder, in the west strip, has an input register, a deskew
line for each pair, a register to the tile and a channel register. The
input register's valid is cleared during a core reset, so samples
presented then are dropped. Each pair's line holds 16 earlier valid samples
(reset to 0) and shifts on every valid sample. Pair *k* is delayed by
*d_k* valid samples, 0 to 16, set by configuration. A value above 16 is
refused with a range error and the setting is kept. The delay is decoded
into a registered one-hot select, which keeps the route from the agent
and the decode off the sample path, so a new setting takes effect one core
cycle after its register is written. A change in mid-traffic takes effect
at the next valid sample, so that pair skips or repeats samples once. A
core reset clears the lines. Their clock gate also opens during reset,
because no samples arrive then.

The feeder's data registers load in every cycle, while the lines shift
only with a valid sample. The tile takes data only with a valid sample,
so the values between samples are never used. The reference model loads
these registers only with a valid sample, which gives the same tile
inputs. The decision output registers sit beside the west pins and copy
the tile's ``dec_valid`` and ``dec_symbol`` in every cycle.

Receive FIFO
------------

Each port has one ``fakeregfile_128x64`` in the east strip, written on
``clk_core`` and read on ``clk_fabric``. The depth is the parameter
``FIFO_DEPTH`` of ``gvd_top`` (``DEPTH`` of ``gvd_fifo``), 64 or 128, and
the build uses 128. At 64 the FIFO is release 2.0's on a
``fakeregfile_64x64``. Each SRAM stands behind a wrapper of its own, and
the FIFO picks the wrapper by its depth. The decoded bytes of a port are
written one at a time into consecutive byte lanes of a 64-bit word with
the write mask, so byte *i* of a group of eight goes to lane *i*
(bits [8i+7:8i]). The word pointer advances after lane 7. The word
pointers have one bit more than the SRAM address (8 bits at 128 words)
and pass between the clocks in Gray code, each through a two-flop
synchronizer.

The write side judges fullness once a word, at lane 0, against the
synchronized read pointer. The FIFO is full when 128 words are unread. That decision is the
write enable of all eight lanes, so a word that finds the FIFO full is
dropped whole, the pointer stays, and a sticky overflow flag is set. The
synchronized read pointer is registered once more before the full
compare. This is conservative, because a word can only look full for
longer than it is. With ``dat_ready`` held low from an empty FIFO, 129
words are kept, 128 in the SRAM and one in the output register.

The write pointer's Gray code is published on the edge that writes the
word's last lane into the SRAM, so the read side only reads words whose
pointer has crossed, and a read and a write never meet on one word. Our
own simulation model of the SRAM has the Liberty pins (two clocks and
masked writes that replace), because the platform's model has other ports
and ORs its writes. It returns X as read data when a read and a write of
one word have clock edges less than 250 ps apart, in either order, and
still stores the write.

The read side starts a read in any cycle in which the FIFO holds a word and
the output register is either empty or being taken. A read and the load of the output register take two
``clk_fabric`` cycles, so a port reads at most 400 / 2 = 200 M words/s.
The write side fills 1.125 G bytes/s / 8 = 140.6 M words/s, which leaves
42% of margin with ``dat_ready`` held high.

Configuration
-------------

The handler runs on ``clk_fabric`` at the north-east corner. Every 32-bit
request word gets exactly one response word, in order. Each port has a
register agent on ``clk_core`` beside its tile's pins. The handler sends
the request word to all eight agents on one broadcast bus and holds it
during the handshake. Each agent has one request toggle and one
acknowledge toggle, each crossing through a two-flop synchronizer, and it
holds its response word until its next request, so the word crosses
qualified by the toggle. An agent serves the tile's register port and the
top's own registers of its port (deskew and FIFO status). It registers
the tile's response as it arrives, because the route from the tile's pins
takes most of a cycle, which adds one core cycle to a tile register
access.

The handler serves one request at a time. ``cfg_in_ready`` is high only
while it is idle, so it falls when a request moves and rises again after
the response has moved. A reserved op is answered by the handler itself
with status 01, and never reaches an agent, even during a core reset. A
core reset seen by the handler in the same cycle as an acknowledgement
wins, and the request is answered with a reset error. The reset also
returns whatever that request wrote to its reset value.

The overflow flag is kept in the agent. Either reset clears it, and a
dropped word in the same cycle as a clear leaves it set.

Latency
-------

From ``smp_data`` to ``dec_symbol`` at deskew *d*, with continuous input:

==================================  =========
Item                                Cycles
==================================  =========
Input register                      1
Deskew line and its register        *d* + 1
Channel register                    1
Tile                                20
Decision output register            1
Total                               24 + *d*
==================================  =========

The decoded byte register ahead of the FIFO has the same timing. The
specification's bound is 30 + *d*, so 6 cycles are spare. Two more channel
registers, should the strips need them, would still leave 4.

Resets and mode changes
=======================

Both reset pins (``rst_core_n``, ``rst_fabric_n``) are asynchronous. Each
is taken into its own clock domain by a two-flop synchronizer. Each
domain's synchronized reset, not the pin, is then synchronized into the
other domain. Inside, every flop has a synchronous reset, and the tile
receives its reset already synchronized. The exceptions are the
synchronizer flops (below), the tile's LMS sample rows (section LMS
adaptation) and the free flops among the spare cells. Each reset must stay low for at
least 8 ``clk_fabric`` cycles.

Reset structure
---------------

* The synchronizer flops take the reset only as data and have no reset of
  their own.
* A return path takes each domain's reset back into its own domain
  through one more synchronizer, and the sending end of each handshake
  and pointer is cleared from it, so that it changes only once its
  receiving end is already held in reset. The fabric's return path
  starts from the fabric reset as seen in the core domain, which holds
  the agents at once, and clears the request toggles and the broadcast
  request word. The core's return path starts from a fabric register,
  ``fabric_held_n``, that falls on the same ``clk_fabric`` edge as the
  FIFO read sides' resets and the handler's view of a core reset, and no
  earlier than the handler's own reset; it clears the acknowledge
  toggles, the responses and the FIFO write pointers. Each sending end
  thus changes two or more edges of its own clock after its receiving
  end is held, whatever the ratio of the two clocks.
* Each FIFO's write side has two resets. ``write_rst_n``, taken from the
  core reset and from the fabric reset as seen in the core domain, holds
  the write side at once (no SRAM write, no pointer step, no overflow
  event) and clears its synchronized copy of the read pointer.
  ``write_clear_n``, from the core's return path, clears the write
  pointer and the rest of the write side. The read pointer is cleared by
  the read side's own reset, one ``clk_fabric`` edge after that reset
  falls. By then the write side is held: ``write_rst_n`` falls one
  ``clk_core`` edge after a core reset reaches the core domain, long
  before the read side hears of it, and within four ``clk_core`` edges of
  a fabric reset, against two ``clk_fabric`` edges for the read pointer,
  which holds for any ``clk_core`` period under 1.25 ns. The round trip
  needs about 4 ``clk_fabric`` cycles of reset, which the minimum of 8
  covers.
* The synchronized resets are registered once more, in one copy for each
  region that they reach (tiles, feeders, deskew registers, agents,
  handshakes, decoded byte registers, FIFO write and read sides, FIFO
  output registers, handler), so that each copy can be placed beside its
  loads.

With these registers a core reset reaches the core logic three
``clk_core`` edges after the pin is sampled, and the first sample after a
core reset is taken at the fourth core edge after the release. With F1 the
first ``clk_fabric`` edge at which ``rst_fabric_n`` is sampled high, the
fabric reset as seen in the core domain rises within two ``clk_core``
edges of F2, the return path brings it back at F4 and the handler leaves
reset at F5, so ``cfg_in_ready`` is low at every edge up to and including
F5 and high at F6.

A port never takes a transfer while the logic behind it is held in reset.
A reset of one domain alone has these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Part
     - Core reset alone
     - Fabric reset alone
   * - Tiles, feeders, decision outputs
     - Reset. Samples are dropped and the pipeline refills afterwards.
     - Keep running. Decisions keep flowing.
   * - Core registers (coefficients, CTRL, deskew, overflow flag)
     - Return to their reset values.
     - Keep their values, except the overflow flag, which is cleared with
       the FIFO.
   * - FIFO
     - Both pointers held at 0, so the FIFO empties. A word already in the
       ``dat_*`` output register stays valid until it is taken.
     - Both pointers held at 0. The output register is cleared. Writing
       starts again at lane 0 with the first byte decoded once the write
       side is out of reset.
   * - Configuration
     - A request that needs the core domain during the reset is answered
       with a reset error. A request in flight when the reset starts is
       answered either ok, if its access was made before the reset reached
       the core logic (the reset then undoes a write), or with a reset
       error and no effect. No request is executed after the reset.
     - ``cfg_in_ready`` is low. Outstanding requests and responses are
       discarded without an answer. A write that the reset interrupts may
       or may not have taken effect.

After either reset, the next word offered on ``dat_*`` is one decoded
after both resets have ended. A reset of either domain clears the request
and acknowledge toggles at both ends, and no request crosses while either
end is held in reset. An error response cannot be given after a fabric reset, because the
handler that would send it has itself been reset.

An access in the first cycle after a reset ends is held off, because the
synchronizer and one more register that distributes the reset keep the
logic behind the port in reset for a few more edges.
A sample presented then is dropped, and a configuration request waits for
``cfg_in_ready``. The exact cycles at which each side takes its first
transfer are given in the Guangxi-VD interface document, section Resets.

After a core reset, each FIFO's write side stays in reset for about three
``clk_fabric`` and three ``clk_core`` edges longer than the core logic,
because it is released through the return path. The first decoded byte
reaches it no sooner than 24 core cycles after the first sample is taken
(section Latency), which covers that delay at the specified clock
periods. The margin depends on the ratio of the two clocks, and a much
slower ``clk_fabric`` would lose the first bytes after a core reset.

Leaving the shift mode, every register holds shifted data, so both resets
must be applied before functional use.

Scan and clock gating
=====================

Every flop is a scan flop (SDFH). The flops are replaced once the
floorplan exists, and the chains are ordered by location after the first
global placement. The scan flop has
only an inverted output, so every stage inverts the shifted data.

* The tile has 8 chains, on ``scan_in[7:0]`` and ``scan_out[7:0]``.
* The top has 8 chains of its own flops, each within one clock domain, so
  no lockup latches are needed. We plan 7 on ``clk_core`` and 1 on
  ``clk_fabric``, from an estimated 6,800 core-domain and 1,000
  fabric-domain flops in the top (about 1,000 a chain either way).
* Top port bits ``scan_in[8t+c]`` and ``scan_out[8t+c]`` carry chain *c*
  of tile *t*. Bits 64 to 71 are the top's own chains.
* No chain ends on the first stage of a synchronizer.
* The scan ports stand in the RTL, with outputs tied low until stitching.

In the shift mode both clocks run at 10 ns and stay asynchronous to each
other, and ``scan_en`` is timed as an input. In the functional mode it is
held at 0 by case analysis.

Clock gates are ASAP7 ICG cells behind the wrapper ``gvd_clock_gate``,
with their test enable on ``scan_en``. In the tile most of the datapath
clock goes through gates enabled by the advance. Every gate enable is ORed
with the synchronous reset, so that a reset reaches the gated registers
during a stall. The coefficient registers share one gate, whose enable is
also ORed with a configuration write to any coefficient. LMS updates take
place only in an advance, so they need no term of their own. The input
register's data has a gate of its own, enabled by ``smp_valid``, and each
feeder's deskew line one enabled by a valid sample. Each of the 19 rows of
the LMS sample ring has a gate behind the LMS gate (the pipeline's, enabled
by the advance or the reset), enabled by its row select alone, since the
rows have no reset.

Floorplan
=========

Utilization is defined differently at the two levels, and both figures are
measured by the project's own script.

* Tile: the tile's standard cells over its core, target 66%.
* Top: every standard cell of the top and of the eight tiles, plus the
  SRAMs, over the top's core, target 62%.

The top is a rectangle at 1.3:1, wider than tall. Two rows of four tiles
stand in its middle. The south row is placed R0 with its pins on its south
edge, and the north row is mirrored MX with its pins on its north edge, so
that each row's buses run in its own outer strip, which no channel cap
limits. The gap between the rows and the gaps between columns are at most
12 µm and carry no buses. The gaps between columns hold no cells. The
channel between the rows is 2.16 µm wide and keeps four rows, tapped by
script (every cell must be within 30 µm of a tap), for repeaters of the
nets that cross the array on M7 between the north and south strips. A
soft blockage keeps the placer's logic out of it. Unrepeated, such a net
reached 561 ps of slew against the 320 ps limit (run record Top clock
tree, routing and merged GDS). The tile height is a multiple of
two row heights (0.54 µm), so that mirrored copies stay on the row grid.

::

   north edge: configuration pins                      clk_fabric
   +------+---------------------------------------+------------+
   |      | north strip: buses, agents, registers |  handler   |
   |  W   +---------+---------+---------+---------+------+-----+
   |      | tile 4  | tile 5  | tile 6  | tile 7  | FIFO |SRAM |
   |  f   |   MX    |   MX    |   MX    |   MX    |      | R0  |
   |  e   +---------+---------+---------+---------+      | x8  |
   |  e   | tile 0  | tile 1  | tile 2  | tile 3  |      |     |
   |  d   |   R0    |   R0    |   R0    |   R0    |      |     |
   |      +---------+---------+---------+---------+------+-----+
   |      | south strip: buses, agents, registers              |
   +------+----------------------------------------------------+
   clk_core at the south-west corner; south edge: scan, rst_core_n

Sizes
-----

The first planning estimates came before any synthesis. We kept them only
because the first strip widths and the bump pitch were derived from them.
The layout now sizes the tile and the die from the measured areas (section
Size and the sizing parameter), and the floorplan scripts recompute every
figure below from each netlist. The SRAM outline is the kit's (8.36 x
28.0 µm, 229.3 µm² in its Liberty, 234.1 µm² by its LEF outline, which
the utilization check counts).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - First estimate
     - Measured at RTL freeze
   * - Tile cells
     - 4,100 µm²
     - 9,345.1 µm² routed (9,289.7 µm² in sign-off)
   * - Tile core at 66%
     - 6,210 µm²
     - 14,034.6 µm² (66.6% used)
   * - Top cells, SRAMs
     - 3,000 µm², 1,835 µm²
     - 5,190.3 µm² routed, 1,872.6 µm²
   * - Counted at the top
     - 37,635 µm²
     - 81,823.7 µm²
   * - Top core at 62%
     - 60,700 µm²
     - 133,857.0 µm² (61.1% used)
   * - Die
     - 281 x 216 µm
     - 419.904 x 322.920 µm

The measured figures come from the floorplan check of the build at the
freeze commit (``make floorplan-check-tile floorplan-check-top``), after
routing. The cell areas include the clock tree, the repair buffers and the
tap cells, and exclude fillers.

We size the strips from their contents and give the rest to the tiles.
The table gives the figures before and after the strips were narrowed to
the die-area goal of 133,700 µm² (run record Top outline at 62%), and
those of release 1.1, whose tiles are 16% smaller (run record Tile area
and power recovery).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Quantity
     - Before (build of f9219a0)
     - Release 1.0
     - Release 1.1
   * - West strip (feeders)
     - 14.688 µm
     - 14.688 µm
     - 14.688 µm
   * - East strip (FIFO channel, SRAMs)
     - 12.960 µm
     - 12.960 µm
     - 12.960 µm
   * - South and north strips
     - 11.340 and 11.340 µm
     - 8.100 and 8.640 µm
     - 8.640 and 8.100 µm
   * - Tile
     - 96.768 x 147.960 µm
     - 95.904 x 149.580 µm
     - 88.128 x 137.700 µm
   * - Die
     - 419.904 x 322.920 µm = 135,595 µm²
     - 416.448 x 320.220 µm = 133,355 µm²
     - 385.344 x 296.460 µm = 114,239 µm²
   * - Utilization, top and tile
     - 61.1%, 66.6%
     - 62.3%, 66.5% (62.9% and 67.1% with the spare cells)
     - 62.4%, 66.5% (62.9% and 67.1% with the spare cells)

* East strip: 12.96 µm. The eight SRAMs stand in one column, port 0 at
  the south, placed R0 with their pins (M4, on the west edge) facing a
  FIFO channel of 4.32 µm between the tiles and the column. The column is
  225 µm tall in a core of 294.3 µm (318.1 µm in release 1.0). Two columns side by side, the first
  plan, left 8.5 µm more of east strip and held the top at 58.5%. M1 to M4
  are blocked over each SRAM, so the FIFO logic of each port lies in the
  channel and above and below the column, and its wires cross the SRAMs
  on M5 and above.
* West strip: 14.69 µm. The feeders hold about 645 flops a port (input,
  channel and tile registers, 4 x 16 x 8 deskew entries, settings and the
  decision register), about 5,150 in all. In release 1.0 they sat at a
  local density of 70% and needed 14.3 µm over the core's height, and
  this strip set the outline. With the tiles of release 1.1 the strips'
  share of the die grew: at 70% the feeders needed 15.5 µm, and the die
  came out at 386.208 x 297.000 µm and 61.1%. At 80% they need 13.6 µm of
  the 14.69, the north strip sets the outline at its 8.1 µm, and the top
  reaches 62.4%, with no router violation and the feeders' paths at
  +91 ps.
* North and south strips: at least 8.1 µm each. Every net between the
  west strip and the rest of the top runs along these strips, because the
  tiles block M2 to M6, and the strips hold few cells (10% of their area
  in the build of f9219a0). At the worst cut, beside the feeders, the
  routed top of f9219a0 had 220 wires on M4 and M6 against 413 tracks in
  11.34 µm. At 8.1 µm the strip offers 8.1 x (1/0.048 + 1/0.064) = 294
  tracks, and the routed top has 195 wires there (211 in the north strip
  of 8.64 µm, 315 tracks). Global routing leaves 33 gcell edges over the
  adjusted capacity by one or two tracks, all at the south-west corner
  where the feeder strip turns into the south strip, and the router
  finishes with no violation. The row grid rounds the north strip up to
  8.64 µm.
* Gaps: 0.864 µm between columns and 2.16 µm between the rows. The row gap
  keeps four tapped rows for the repeaters of the nets that cross the
  array on M7.
* Tiles: 88.128 x 137.700 µm (95.904 x 149.580 µm in release 1.0), the
  tile core sized from its own cell area with a growth of 1.08 over the
  scan netlist at 66%, and shaped so that four tiles across and two up,
  with these strips and gaps, give the top its 1.3:1 outline. Narrower
  strips make the tile taller and narrower. The height is 255 double rows.

The tile pins take a small part of the tile's outer edge (about 120 signal
pins on 88.1 µm). The top can cross a tile only on M7, which is vertical.

Spare cells
-----------

Each level carries spare gates for metal-only changes. They stand in
groups of eleven cells, 1.47 µm² a group, placed after the timed global
placement and then legalized with the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells of a group
     - Use
   * - ``TIELOx1``
     - holds every input of the group low
   * - 2 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``
     - logic
   * - ``BUFx4``
     - buffer
   * - ``AO22x1``
     - mux, with one of the group's inverters on its select
   * - 2 ``SDFHx1`` (LVT)
     - scan flops, clock, data, scan input and enable tied low

The gates and the tie nets are dont_touch, so that repair neither sizes
nor removes them. The flops are left free, because a dont_touch flop
stops the clock tree builder. Spare flops are on no scan chain. A change
takes a gate by cutting its inputs off the tie net.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Level
     - Placement
     - Cells, area
     - Farthest register
   * - Tile
     - a grid of 7 x 9 groups over the core, 13.6 x 16.4 µm apart
     - 693, 92.8 µm² (1.0% of the tile's cells)
     - 14.4 µm
   * - Top
     - 15 groups 21 µm apart along the feeder strip, 7 in the FIFO
       channel 45 µm apart, 6 along each of the south strip, north strip
       and channel between the tile rows, 64 µm apart
     - 440, 58.9 µm² (1.1% of the top's own cells)
     - 35.3 µm

The farthest register is the Manhattan distance from any register to the
nearest spare flop, measured on the placed level by the floorplan check,
which holds it to 20 µm in the tile and 40 µm at the top and the spare
area to 0.5 to 1.5% of the level's own cells. No size figure rests on the
spare cells. The tile's final stage writes their area apart, and the
top's floorplan counts the tile without it. With them the tile measures
67.1% and the top 62.9%, against 66.5% and 62.3% without.

Pin edges
---------

* West: ``smp_*`` and ``dec_*``, grouped by port in the order of the tiles
  they feed, ports 0 to 3 in the southern half and 4 to 7 in the northern
  half.
* East: ``dat_*``, grouped likewise.
* North: ``cfg_*``, and ``clk_fabric`` and ``rst_fabric_n`` at its east
  end.
* South: ``clk_core`` at the south-west corner, ``rst_core_n`` at the west
  end, and the scan ports.

Clocking
========

The PLL output reaches ``clk_core`` at the south-west corner. The tree
builder first builds a tree behind each clock gate on its own, then one
tree from each clock port, which reaches the clock pin of every tile (at
the middle of the tile's outer edge) and the registers in the strips.
Each tile pin is clocked ahead of the top's own registers by that tile's
internal latency, as its timing view gives it, so that the registers of
both levels see the edge together. Built in one pass, the gated feeder
lines came out 90 ps behind the free registers. ``clk_fabric`` comes in at
the north-east corner and reaches only the east strip and the handler.

The limits are 650 ps of insertion from the port to any register, 120 ps
of skew across the hierarchy and 60 ps within a tile. We first shared them
out as 250 ps for the top's trunk, 350 ps for the tile's tree and 50 ps of
margin, and the skew as 60 ps within a tile, 30 ps between the eight tile
pins once each is advanced by its tile's latency, and 30 ps for the top's
own registers. The measured trees leave more room in the tile and use
more in the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - First budget
     - Measured
     - Limit
   * - Tile tree, pin to registers
     - 350 ps
     - 229.3 ps
     -
   * - ``clk_core`` insertion across the hierarchy
     - 600 ps
     - 545.2 ps
     - 650 ps
   * - Skew across the hierarchy (slow, fast)
     - 120 ps
     - 21.2 ps, 24.4 ps
     - 120 ps
   * - Skew within a tile (slow, fast)
     - 60 ps
     - 9.5 ps, 11.9 ps
     - 60 ps
   * - ``clk_fabric`` insertion, skew (slow)
     -
     - 237.1 ps, 9.7 ps
     - 650 ps, 120 ps

The measured figures come from the flat timing check (``make
flat-timing-tile flat-timing-top``) on the build at the freeze commit,
late at the slow corner with the constraints' derates. The top's part of
the insertion is therefore about 316 ps. The top's tree reaches each tile
pin early by the latency of the tile's timing view, so the tiles'
registers and the top's own see the edge within the skew above. The tile
view's latency comes from the routed tile. A top balanced to a view of
the tile before routing would carry that view's error into hold at the
top.

Power grid and IR drop
======================

* Tile: rails on M1 and M2 under every row, straps on M5 and M6 at a
  5.4 µm pitch, and the supply pins on the M6 straps. The tile uses
  nothing above M6.
* Top: rails on M1 and M2 and M5/M6 straps in the strips, M7 straps
  across the tiles landing on their M6 supply pins, and M8 and M9 straps
  of 1.4 µm on a 5 µm pitch for each rail as the mesh. The top's supply
  pins are its M9 straps. Each SRAM gets a mesh of its own from M5 straps
  across its M4 pins up to M7, which the core grid's M8 straps cross.

The drops of the two levels add, so the specification's 3% per rail is
shared out as 0.75% for the tile and 2.25% for the top. At the typical
corner (0.70 V, where the drop is analysed) that is 5.25 mV and 15.75 mV.
Sign-off counts each SRAM at its Liberty power on the workload plus the
2 mW of the specification, about 6.2 mW an SRAM.

In the top's analysis each rail is fed only at bump sites on its M9
straps, never along the whole length of a strap, so the bump pitch sets
the top's drop. We derived the pitch from an estimated power density of
about 2 W/mm².

1. Current density: 2 W/mm² / 0.70 V = 2.86 A/mm², or 2.86 µA/µm².
2. Mesh: one strap pair of each rail every 5 µm on M8 and M9, so each
   rail covers 28% of each layer. At 0.40 ohm a square on M8 and M9 (the
   kit's extraction rules) the mesh acts as a sheet of about 0.40 / 0.28
   = 1.4 ohm a square per rail.
3. A rail fed at points on an array of pitch *p*, each feeding a cell of
   area p², is treated as a disc of radius R = p / sqrt(pi) fed at its
   centre through a contact of radius r0. The drop at its edge is
   j R_s p² / (2 pi) x (ln(R / r0) - 1/2). A 16 µm pad lands on three or
   four straps of its rail, so we take r0 = 8 µm.
4. We give the mesh half of the top's share, 7.9 mV, and leave the other
   half to the M7 straps, the vias and the strips' lower layers. The
   formula reaches 7.9 mV at p = 94 µm and gives 1.2 mV at 50 µm. We keep
   50 µm, one bump a rail for every 50 x 50 µm, because the load is not
   uniform (below).

The bumps stand on a square array of 25 µm, as many sites as fit with
the outer pads at least 1 µm inside the die's edge, centred on the die.
Every other site carries a bump. Along each column the rails alternate,
so every column and every row carries both rails. On the present die the
array has 16 x 13 sites, 52 of them VDD and 52 VSS, and its outer pads
stand 12.7 µm inside the west and east edges and 2.1 µm inside the
south and north edges.

The first-order model misses the layout's load, which is not uniform.
The tiles draw their current through their own pins, and the top's own
load is concentrated in the strips and the SRAM column on the east edge.
With whole columns of one rail, the SRAM column lay 42 µm east of the
nearest VDD column and read 2.51% of VDD drop, a miss. With the rails
alternating in every column, the top's sign-off on the build of commit
3df968d reads 1.89% on VDD (at the SRAM of port 1, whose column now lies
just east of the last column of pads) and 1.89% on VSS (at tile 7). The
tile's sign-off reads 0.36% on VDD and 0.40% on VSS, so the block's worst
sum is 2.29% against 3%. These figures rest on the 2 mW assumed for each
SRAM and are estimates.

Timing targets
==============

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Target
   * - ``clk_core``
     - 1.125 GHz (0.889 ns) in the functional mode, 10 ns in shift
   * - ``clk_fabric``
     - 400 MHz (2.5 ns), asynchronous to ``clk_core``, 10 ns in shift
   * - Uncertainty
     - Setup 27 ps on ``clk_core`` and 75 ps on ``clk_fabric``, hold 8 ps
   * - Samples (``smp_*``)
     - Input 355 ps (front end adjacent)
   * - Decisions (``dec_*``)
     - Output 400 ps (front end adjacent)
   * - Decoded stream (``dat_*``)
     - Input and output 1.25 ns
   * - Configuration (``cfg_*``)
     - Input and output 1.375 ns
   * - Scan (``scan_*``)
     - Input and output 2.0 ns at 10 ns, shift mode only
   * - Port environment
     - Delays count from the mean clock arrival at the port registers,
       minimum delays are 0, drivers are ``BUFx4_ASAP7_75t_R``, loads are
       4 fF on the west edge and 10 fF elsewhere
   * - Tile ports
     - Registered on both sides. A tile input comes from a top register in
       the strip beside the tile's pins and gets 240 ps outside the tile,
       leaving 0.889 - 0.027 - 0.240 = 0.62 ns inside. A tile output may
       cross up to four tile widths of strip to the top's next register and
       gets 500 ps outside, leaving 0.36 ns inside for the tile's own clock
       to output and route to the pin. Every tile port has these budgets
       in the functional mode. In shift the scan ports get 2.5 ns, the top's
       2.0 ns at its pins plus up to 0.5 ns of route to the tile, and the
       other ports keep their functional budgets
   * - Setup corner
     - SS, 0.63 V, 100 C, with 5% OCV on cells and nets and the SRAM's
       typical-only view derated by 10%
   * - Hold corner
     - FF, 0.77 V, 0 C, with 5% OCV
   * - Power and IR
     - TT, 0.70 V, 25 C
   * - Clock tree
     - Insertion up to 650 ps. Skew up to 120 ps over the whole hierarchy
       and 60 ps inside one tile
   * - Vt
     - Clock buffers in LVT, flops in LVT or, where the routed tile has
       slack to spare, RVT, other cells in RVT, LVT or SLVT as slack
       requires, with SLVT held to 35% of the cells of each level
   * - Layers
     - Tile M1 to M6. Top signals M1 to M7, power on M8 and M9

Size and the sizing parameter
=============================

``FEXT_TAPS`` sets the per-survivor FEXT taps for each aggressor pair. The
specification plans 3 and accepts 1 to 4. Throughput does not depend on
it. We set it to 1, the value nearest the planned tile size.

The plan's 37,000 cells a tile did not count the look-ahead, and its own
estimate of the look-ahead (15,000 to 20,000 cells) was low. A synthesis
of the tile with its hierarchy kept, at three taps, gave about 50,000
cells to the look-ahead (32 branch estimators of about 1,350 cells each,
plus the selection and the coefficient copy) and about 20,000 to the
branch metric stage. We correct the plan with the measured counts. The
tile keeps its whole function, and no cells are added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - ``FEXT_TAPS``
     - Cells
     - Registers
     - Area (µm²)
   * - 1 (built)
     - 63,784
     - 3,939
     - 8,221
   * - 2
     - 78,724
     -
     - 10,040
   * - 3 (specification's plan)
     - 92,277
     - 4,770
     - 11,716
   * - 4
     - 97,263
     -
     - 12,419

These counts come from the project's synthesis script at high effort, on
the slow-corner libraries at 889 ps, for the tile RTL of commit 9329c24.
Each met 889 ps by the synthesis estimate, with 0 to 3 ps to spare. An
earlier count at the RTL of commit 3ccd167 is in the run record Tile
synthesis and FEXT_TAPS.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Cells
   * - Tile at one tap, measured
     - 63,784
   * - Top, its own cells, measured
     - 20,727 (run record Top placement: feeders and repair Vt)
   * - Specification's planned cells (sign-off limits)
     - 74,000 for the tile and 56,000 for the top. Synthesis may give up
       to 1.5 times that (111,000 and 84,000)

Sign-off fits about 110,000 synthesized cells in one level on this kit,
so every tap count fits, and one tap keeps the tile under the tile's
limit of 74,000.

The sizes of the tile and the die follow from the measured area, and the
layout runs record them in ``runs/``. The floorplan scripts recompute the
outlines from each netlist.

* Tile: the netlist's cell area, with the scan flops' extra area, times a
  growth factor of 1.08 for placement and repair, plus the tap cells, over
  the 66% target. The tile's width and height are chosen so that four
  tiles across and two up, with the strips and gaps of the top, give the
  top's 1.3:1 outline.
* Top: the top's own cells (times the same growth factor), the eight
  tiles' cells and the SRAMs, plus the tap cells, over the 62% target, at
  1.3:1. The core then grows by whole double rows until the west strip
  holds the feeders at 70% local density and the north and south strips
  reach 8.1 µm. Spare cells count in neither figure (section Spare
  cells).

Where the cells and the power go
--------------------------------

Release 1.0's tile (commit 3df968d) was synthesized again with every
module kept (``make tile-breakdown`` at 1.0's settings). That listing
counts 74,437 cells, 17% over the flat netlist's 63,784, because the 32
estimators are then built once for the worst of their places and nothing
is shared across the kept borders. The flat figures charge each cell of the
flat netlist to the units whose registers it feeds, split evenly where it
feeds several (``scripts/breakdown.py``), and the power comes from the
instance powers of the sign-off power check on the routed tile (TT,
workload activity), charged the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 13 13

   * - Unit (1.0)
     - Cells, kept
     - µm², kept
     - Registers
     - Cells, flat
     - mW, routed
   * - Look-ahead: 32 branch estimators
     - 40,480
     - 4,388.9
     - 0
     - 33,000
     - 20.40
   * - Look-ahead: selection, sample terms, coefficient copy,
       corrected-sample and sample registers
     - 1,936
     - 313.3
     - 544 (160, 352, 32)
     -
     -
   * - Branch metric (B)
     - 15,939
     - 1,943.6
     - 832
     - 15,975
     - 9.71
   * - Survivor memory
     - 6,048
     - 903.8
     - 1,504
     - 7,783
     - 8.22
   * - LMS
     - 3,034
     - 442.5
     - 660
     - 3,124
     - 2.80
   * - ACS
     - 1,061
     - 160.7
     - 128
     - 2,080
     - 1.43
   * - Coefficients, register port, output stage
     - 1,486
     - 221.1
     - 237
     - 1,683
     - 0.72
   * - Tile level (input register, logic moved over the borders), clock
       gates, partial sum
     - 4,453
     - 534.5
     - 34
     - 139
     - 3.13 (clock tree 2.43)
   * - Total
     - 74,437
     - 8,908.3
     - 3,939
     - 63,784
     - 46.41

What each unit needs
--------------------

The formats set the widths. A coefficient has 10 bits with 9 fraction
bits and a level is a multiple of 32, so a lag-2 term (c x 32 x level, in
sample steps) carries 4 fraction bits and has 11 bits with its sign, up to
+-1,024 in 1/16 of a step. At one tap the estimate's numerator
16 y + 15 - S is exact in 14 bits and the corrected sample in 10 (section
Look-ahead arithmetic). A distance has 8 bits, a pair sum 9, a branch
metric 10 and a state metric 12.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Stage
     - Operators at one tap
     - Registers
     - Cells at one
       a bit
   * - I, P
     - none
     - 33, 1
     -
   * - L
     - 256 term formations of 11 bits; for each of the 128 branches and
       victim pairs four 11-bit term selects, three rows of 3:2
       compressors on 11 to 14 bits and a 14-bit adder of which 10 bits
       are kept; 32 one-hot 4:1 selects of 10 bits
     - 512 (coefficient copy 160, corrected samples 320, sample 32)
     - 16,900
   * - B
     - for each survivor and pair a 10-bit subtraction (its top three
       bits), a 9-bit saturation select and the 1D results (two
       constant additions, two 8-bit magnitudes, a 7-bit lean); for each
       survivor 8 pair sums of 9 bits, 16 coset sums of 10 bits, 8
       balances of 9 bits and 8 selects of 10 bits
     - 832 (metrics 640, cosets 64, 1D decisions 128)
     - 9,700
   * - A
     - 12 metric differences, 32 compares and 32 path sums of 12 bits,
       8 one-hot 4:1 selects of 12 bits, the candidate selects
     - 128
     - 2,400
   * - Survivors, O
     - 1,392 exchange selects of one bit (4:1), 8 newest points; the
       inverse map
     - 1,504, 27
     - 4,800
   * - LMS, coefficients
     - 4 sums of five operands in 15 bits, 16 saturating 10-bit updates
     - 679, 160
     - 2,300

The cell column counts one cell for each select bit, full adder and
register, two for each 4:1 select bit and 1.5 for each adder bit. It comes
to about 36,000 cells. Synthesis gives 50,954 for release 1.1 and gave
63,784 for 1.0. The largest differences are these.

* Inverters. The kit's full adder and its scan flop give only inverted
  outputs, and synthesis keeps the RTL's polarity in every register. The
  1.1 netlist holds 7,173 inverters (14% of its cells), 2,537 of them after
  full adders and 1,019 after flops. The survivor entries are stored in
  alternate polarity for this reason.
* Speed where the clock binds. L and B both end within 3 ps of the clock
  at synthesis, so their adders are built in parallel forms and their
  selects in faster cells than the count above assumes.
* In 1.0 the look-ahead decoded each branch's point into four terms anew
  in each of the 32 branches (about 88 cells a branch and victim pair),
  summed them in five compressor rows instead of three, and ended each
  branch in a 16-bit parallel-prefix adder whose speed only some paths
  needed.

Release 1.1
-----------

Release 1.1 took those differences out of the RTL and the synthesis
settings, and priced switching power in the tile's placement and repair
(run record Tile area and power recovery). The look-ahead's structure is
described in section Look-ahead arithmetic. Cells are the flat netlists'
and power the routed tiles' at TT on the workload, both charged to units
as above.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - 1.0 cells
     - 1.1 cells
     - 1.0 mW
     - 1.1 mW
   * - Look-ahead
     - 33,000
     - 25,122
     - 20.40
     - 18.30
   * - Branch metric
     - 15,975
     - 13,322
     - 9.71
     - 8.15
   * - Survivor memory
     - 7,783
     - 6,218
     - 8.22
     - 7.32
   * - LMS
     - 3,124
     - 2,288
     - 2.80
     - 1.22
   * - ACS
     - 2,080
     - 2,124
     - 1.43
     - 1.36
   * - Clock tree buffers
     -
     -
     - 2.43
     - 2.06
   * - Total
     - 63,784
     - 50,954
     - 46.41
     - 39.71

RTL freeze
----------

The RTL of release 1.1 is frozen at commit b0eaa5b, the last commit that
changed ``rtl/``; release 1.0's was frozen at 995a23a. The change needed
this release's area and power recovery as its reason. From here on an RTL
change needs a reason from a report, a review finding or a failing test,
and coverage runs in CI at both levels. The measured areas below come from
the build of the frozen RTL (the floorplan check after routing).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0
     - 1.1
   * - Tile cell area, routed
     - 9,345.1 µm²
     - 7,896.0 µm²
   * - Top's own cell area, routed
     - 5,190.3 µm²
     - 5,236.2 µm²
   * - SRAMs (LEF outline)
     - 1,872.6 µm²
     - 1,872.6 µm²
   * - Counted at the top
     - 81,823.7 µm²
     - 70,276.8 µm²

At the specification's utilizations these areas give the following
outlines.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Core at the target
     - At 1.3:1
     - Built
   * - Tile, 66%
     - 11,964 µm²
     - 124.7 x 95.9 µm
     - core 87.264 x 136.080 µm, die 88.128 x 137.700 µm
   * - Top, 62%
     - 113,350 µm²
     - core 383.9 x 295.3 µm
     - core 382.752 x 294.300 µm, die 385.344 x 296.460 µm

The tile is not built at 1.3:1. Its shape is chosen so that four tiles
across and two up, with the strips and gaps, give the top its 1.3:1
outline, which the specification sets for the block. The tile measures
66.5% after routing. The top's core is 0.6% under the 62% outline, and
the top measures 62.4% (section Floorplan). The die-area goals of the
project's configurations follow these outlines: 12,136 µm² for the tile
(88.128 x 137.700 µm) and 114,240 µm² for the top (385.344 x 296.460 µm),
against the limits of 14,444 and 133,700 µm², which release 1.0 met with
14,345 and 133,355 µm².

Release 1.2
-----------

Release 1.2 adds STATUS bit 1, the clipped flag, for bring-up of the
adaptation (Guangxi-VD interface, section The clipped flag). Release
1.1's layout was frozen, so release 1.2 made the change as a late change
on a block whose base layers are fixed: a script on release 1.1's routed
and filled tile took spare cells and changed only wires and vias. The
RTL, bench, model and case changes were patches applied to a copy of
release 1.1's sources. That release builds from its own commit. From
release 2.0 on the flag is part of the RTL, model and benches.

Function
~~~~~~~~

* The LMS gives ``saturated``, each pair's saturation test, which it
  already forms for the error signs.
* The register port registers the four tests in ``saturated_seen`` at
  every edge, and in ``lms_edge`` whether that edge was an LMS edge (the
  advance with the fill done, out of reset).
* ``clipped`` is set at the next edge when ``lms_edge`` and any of
  ``saturated_seen`` are 1, and cleared by a read of STATUS in its access
  cycle. A saturation taken at the read's last edge sets it again, so no
  saturation is lost to a read that is answered. A fabric reset can
  discard the answer of a read that has cleared the flag (design review,
  row E2).
* STATUS bit 1 reads ``clipped``.

The flag is one edge behind the LMS edge that registered the saturation,
so a read whose access cycle begins at that edge returns the flag as it
was before, and the next read returns 1. The four ``saturated_seen``
flops have no reset. They read unknown only until the first edge after
the reset, and ``lms_edge`` is 0 from the reset on, so they never reach
``clipped`` unknown.

ECO plan
~~~~~~~~

* Taps. Both netlists (release 1.1's routed tile and the synthesized
  patched RTL) are simulated on the same 4,096 random register states,
  half of them with coefficients near full scale so that the estimates
  saturate often. A net of the routed tile is a tap where it equals the
  reference in every state. Each pair's saturation test, the address
  decode of 0x01 and the core reset exist as nets; the advance, the fill
  and the request registers are taken from their flops' QN. The taps are
  proved with the rest of the netlist by the equivalence checks.
* Logic. The flag maps onto 15 spare gates (6 NOR2, 3 NAND2, 3 INV and
  3 AO22, used as AND2 and as AND-OR) and 6 spare SDFH flops. Each gate is
  the nearest free spare of its kind to the mean of its inputs' drivers,
  taken in order of urgency: the read data bit's gate first, since the
  old data's path into it is the latest of the register port.
* Read data. Bit 1 of the read data flop takes the old data ORed with
  the flag on a read of STATUS, in which the old data is 0.
* Clock. Each flop takes the leaf of ``clk_core`` that clocks the
  nearest register port flop. The register port has no clock gate, so
  the flops are on the branch of the tree that clocks its registers.
* Scan. The six flops go into one chain, between the register port flop
  nearest to ``clipped`` that drives a scan input and the flop after it,
  with the scan enable of their nearest register port flop. Chain 5
  grows from 491 to 497 flops.
* Routing. The touched nets lose their wires and are routed again after
  an incremental global route: about 45 nets (21 new, the taps, the
  reset, clock and scan-enable leaves, the scan link, the old read data
  and the tie nets of the groups used). We allow the router to move up
  to four neighbours for each, so the ECO configuration's goal on nets
  rerouted is at most 250.
* Timing. A saturation test comes at about 970 ps of the 1,085 ps
  window at the slow corner, behind the LMS sum, so each test ends at a
  flop beside it. The first attempt ORed the four tests into one flop
  through four spare gates and missed setup by 37.6 ps (run record
  Release 1.2 ECO).
* Fallback. If three metal-only attempts miss (spares out of reach,
  timing or routing), the best is recorded, the miss is listed open, and
  an all-layer ECO places new cells with the start cells locked.

The top keeps its database, since the tile keeps its pins and LEF. The
ECO tile's GDS and timing views go into the top's timing, hand-off views
and GDS merge.

The 1.25 GHz grade
------------------

Release 2.0 is a faster grade of the same block: ``clk_core`` at 800 ps
(1.25 GHz) at SS, 0.63 V, 100 C, so that each port decodes 10 Gb/s.
Every port behaves as in release 1.2 in every cycle, the clipped flag
included. Latency stays 20 cycles in the tile and 24 + *d* at the top.
Uncertainty, OCV, the fabric clock, scan shift and the port budgets at
the top's pins are unchanged. The longest bound on a crossing becomes
800 ps. The grade's own goals are a tile power of at most 46.0 mW at TT
on the workload (4.6 pJ a decoded bit), a tile die of at most 12,740 µm²
and a top die of at most 119,950 µm² (5% over release 1.1's outlines),
and 8 bits a cycle a port.

Release 1.2's layout at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.2's routed tile and top at 800 ps with their
extracted parasitics (run record Release 1.2's layout at 800 ps). The
tile misses setup by 51.1 ps in sign-off, with 1,125 of 7,892 endpoints
failing, and the flat timing gives the ACS loop -37.1 ps in all eight
instances. Hold holds at FF (+12.3 ps). The classes of failing
endpoints at SS in the functional mode are:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Class
     - Worst, ps
     - Path
   * - Candidate metrics (stage B)
     - -51.1
     - look-ahead's sample copy to ``candidate_metric``
   * - LMS sums
     - -46.6
     - coefficient to the error sign
   * - Look-ahead (stage L)
     - -44.8
     - ``point_decision`` to ``corrected``
   * - Coefficients and register port
     - -40.1
     - ``rst_core_n`` pin to the coefficient and read-data registers
   * - ACS loop
     - -30.3 (flat -37.1)
     - ``metric_decision`` to ``metric``
   * - Clock-gate enables
     - -22.5
     - ``rst_core_n`` pin to the gates' enables
   * - Survivor memory, output stage
     - -19.5
     - ``metric`` to ``newest``
   * - Scan output in the functional mode
     - +4.2
     - last flop of chain 1 to ``scan_out[1]``

At the top, release 1.2's layout misses at SS on one endpoint, a scan
input of tile 5 in the functional mode (``scan_in[43]``, -12.8 ps), whose
token budget of 50 ps leaves the route from the south edge to the north
row inside the period. The tile's timing view states a shortest period of
860.5 ps, so all eight instances fail the 800 ps clock by 60.5 ps. Every
other class meets: decision outputs +110.4 ps, a tile's decisions into
its feeder +13.6 ps, the feeders' deskew lines +8.8 ps, the agents
+24.1 ps, the configuration handler +30.2 ps and the FIFOs' write sides
+57.8 ps. Hold holds at FF with +9.2 ps.

Budgets and the change that closes them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each class needs 20 to 60 ps. Release 1.1 synthesized for area at 889
ps and repaired with SLVT held to 16.5% of the tile's cells, so the
logic has room in its cell choice that the RTL does not need to give.
We change the implementation, not the RTL:

* Synthesis targets 800 ps with the same script, effort and goal. It
  maps the carry chains of the look-ahead, the candidate metrics and the
  ACS compare into faster structures and sizes the fan-out of the
  decision registers. The estimate met 800 ps with 53,406 cells,
  against 50,317 for the same RTL at 889 ps (+6.1%).
* Repair takes SLVT where it gains, within the flow's own bar of 33%
  of the cells, which leaves 2 points below the specification's 35%.
* The floorplan follows the new cell area at 66%, and the top's outline
  follows the tile at 62% and 1.3:1 (section Sizes).
* The clock tree and the floorplan of the loop stay as they are. Useful
  skew is not used.

No logic moves across a register, so in the functional mode the ports,
the resets, the fill, the flag's cycle and the clock gating behave as in
release 1.2's RTL. The scan chains are placed and stitched again, so
their lengths belong to the grade's netlist (design review, row S5). The RTL of the grade is release 1.2's with the flag
written in, and it freezes with the first pass at both levels.

The first full pass at both levels met 800 ps in the flow (tile +23.2 ps
setup and +15.9 ps hold, top +45.8 ps and +10.3 ps) and in the flat
timing (ACS loop +30.1 ps in all eight instances, register to register
+23.1 ps, hold +10.3 ps), run record The 1.25 GHz grade. Should a class
still miss in sign-off, the order of the next attempts is the ACS
structure (a copy of the decision register for each group of
exchange muxes, so that the select fan-out of each copy is a quarter),
then the placement of the loop, then the clock.

Tile port budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile input leaves a top register in the strip beside the tile's pins.
Its delay outside the tile is that register's clock to output (about 65
ps at SS for the LVT scan flop), its route of up to 20 µm to the tile's
pin with one buffer (about 50 ps), and the skew between the top's
registers and the tile's (45.7 ps across the hierarchy in the first
pass, against 120 ps allowed). That is about 160 ps and does not depend
on the period, so the input budget stays 240 ps, which leaves 800 - 27 -
240 = 533 ps inside the tile.

A tile output may cross up to four tile widths of strip (about 360 µm)
to the top's next register. Release 1.2's top at 800 ps met tile 3's
decisions into its feeder with 13.6 ps to spare while the tile used
220.7 ps inside, so the top's part took 538.7 ps, more than the 500 ps
that release 1.2 gave it (design review, row S3). The flat timing of the
grade's first build measures the top's part of every tile output: up to
553.8 ps (tile 3's ``dec_symbol``), 530.3 ps for ``dat_byte`` and 349.9
ps for the register port. The data outputs therefore get 565 ps outside
the tile, which leaves 800 - 27 - 565 = 208 ps inside for the output
register's clock to output and its route to the pin, and the flat
timing holds the top to that budget. The scan outputs feed the top's
chains beside the pins and keep 500 ps. In shift the scan ports keep
2.5 ns.

Expected cost against the goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass read 46.47 mW for the tile at TT on the workload in
sign-off's power check, against the goal of 46.0 mW and release 1.2's
39.73 mW at 1.125 GHz. The clock alone takes 1.2's figure to 44.1 mW;
the rest comes from 6.1% more cells and faster ones (28.7% of the cells
in SLVT, against 16.5%). Leakage is 0.19 mW, so the Vt share costs
little leakage, but at TT an SLVT cell draws about 8% more internal
energy than its LVT twin and loads its driver 4% more, and an LVT cell
about 3% more than its RVT twin. Repair buffers draw 5.2 mW and the flops
10.1 mW. Pricing power more strongly in placement and repair, on random
inputs or on the workload's own activity, raised the power by 0.6 mW,
and synthesis with a price on power made the tile too large for its
die goal (run record The 1.25 GHz grade). The routed tile therefore
gives its spare setup slack back as slower Vt: SLVT logic to LVT, LVT
logic to RVT and LVT scan flops to RVT, in timed batches, while the
worst setup slack on the extracted wires stays above 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - First pass of the grade
     - Goal or limit
   * - Tile cells, synthesized
     - 50,317
     - 53,406
     -
   * - Tile cell area, routed
     - 7,915 µm²
     - 8,236 µm²
     -
   * - Tile die
     - 12,135 µm²
     - 12,567 µm²
     - 12,740 µm²
   * - Top die
     - 114,239 µm²
     - 117,594 µm²
     - 119,950 µm²
   * - SLVT share, tile
     - 16.5%
     - 28.7%
     - 35%
   * - Tile power, TT, workload
     - 39.73 mW
     - 46.47 mW
     - 46.0 mW

Hold at FF, IR drop, decisions and the FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold. The faster cells make the short paths at FF faster too. The tile
  keeps its repair margin of 15 ps for hold, since flat timing reads
  hold inside a block 4 to 6 ps worse than the block alone. The first
  pass held +15.5 ps in the tile's sign-off and +10.3 ps flat.
* IR drop. The top's drop scales with its current. Release 1.1's top
  read 1.97% on VDD at 383 mW (estimate). At about 440 mW for the grade
  (eight tiles at 46 mW and the top's own logic and SRAMs) the same grid
  would read about 2.26%, over the top's share of 2.25%. The bumps
  therefore stand on an array of 20 µm instead of 25 µm, so that each
  rail has one bump every 40 x 40 µm instead of 50 x 50 µm, 1.56 times
  as many feed points; the plan's disc model puts the mesh's part of the
  drop at about half of what it is at 50 µm. The bump map changes for
  chip integration. The tile's share of 0.75% holds with room (0.38% at
  39.7 mW).
* Decisions. ``dec_*`` have 800 - 27 - 400 = 373 ps from the feeder's
  output register to the pin. Release 1.2's top at 800 ps meets them with
  +110.4 ps.
* FIFO. The write side fills 1.25 G / 8 = 156.25 M words/s and the read
  side drains 200 M words/s, 28% more (42% more at 1.125 GHz). The
  pointer synchronizers are bounded at 800 ps. The sustained workload
  of the top bench measures the throughput at the grade's period.
* Resets. The first build of the grade failed the design review's
  reset-stress bench at 800 ps (design review, row S6): the core's return
  path started from the core reset as seen in the fabric domain, and the
  write side's reset also took the fabric reset as seen in the core
  domain directly, so a FIFO's write pointer could clear three
  ``clk_core`` edges (2.4 ns at 800 ps) after that point while the read
  side was held one ``clk_fabric`` edge (2.5 ns) after it; the
  acknowledge toggles and responses had the same race with the handler.
  The grade starts the core's return path from ``fabric_held_n`` and
  splits each FIFO's write-side reset in two (section Reset structure),
  so that the order no longer rests on the ratio of the clocks.
* Top channel. Release 1.1's top and the first pass of the grade left
  gcell edges over capacity at the west end of the channel between the
  tile rows and where the west strip meets the south strip. The grade's
  top widens the channel from 2.16 to 3.24 µm and places at a target
  density of 70%, so that the feeders spread over their strip, which is
  wider than they need at 80%. Global routing keeps 25% of M2 and M3 for
  the cells' pin access and 15% above. The die's goal leaves the outer
  strips at 8.64 µm, and the top's floorplan counts its taps from the
  last placed run, since only the rows outside the macros hold them.
  A few gcell edges stay one track over capacity after repair, each
  with free tracks (run record The 1.25 GHz grade).

Release 2.1, the deep FIFO
--------------------------

Release 2.1 is release 2.0 with a receive FIFO of 128 words on the
two-clock masked ``fakeregfile_128x64`` (8.36 x 33.6 µm, 275.2 µm²,
against 8.36 x 28.0 µm and 229.3 µm²). Its pins stand on the west edge
on M4 in the same order as the 64x64's, and its typical-only Liberty has
the same arcs and values, with one more address bit. At a port's full
rate a FIFO of 128 words rides out a stall of ``dat_ready`` of 819 ns at
1.25 GHz (156.25 M words/s) and about 910 ns at 1.125 GHz, twice what 64
words give.

The derivative is a drop-in for release 2.0, so chip integration takes
only new timing views and the new depth.

* At the ports only the depth changes: 128 words in the FIFO and one in
  the output register, so 129 words are kept with ``dat_ready`` held low
  from an empty FIFO, and a word whose byte 0 finds 128 unread words is
  dropped whole. Latency, the register map, STATUS, FIFO_STATUS, the
  handler, the reset scheme and the throughput are release 2.0's in every
  cycle.
* The tile is release 2.0's, unchanged. Its netlist and final DEF must
  equal release 2.0's by checksum.
* Clocks, modes, level, clock and port names, port budgets and crossing
  bounds stay. The pointers grow from 7 to 8 bits, each still crossing
  in Gray code through a two-flop synchronizer bounded at 800 ps.
* The outline stays at 394.416 x 303.480 µm, with every signal pin on the
  same edge, layer and place, and the same bump array. The top's
  configuration holds its die to release 2.0's 119,698 µm², and an own
  check compares the built LEF's size and pins with release 2.0's view of
  record.

SRAM placement
~~~~~~~~~~~~~~

Each FIFO's write side takes its tile's decoded bytes, which leave tiles
0 to 3 on the south strip and tiles 4 to 7 on the north strip and run east
along it. Its read side drives its port's ``dat_*`` pins on the east edge,
which stand in eight groups of 66 pins, port 0 at the south, each over
28.08 µm from 38.88 to 263.52 µm. The SRAMs therefore stay in one column
at the east edge, port 0 at the south, with their pins facing the FIFO
channel of 4.32 µm beside the last tile column, as in release 2.0.

* Eight SRAMs on a step of 33.648 µm (the array height plus the M4
  spacing, on the 48 nm track grid) make a stack of 269.2 µm. The tile
  rows are 284.04 µm tall, so the stack fits beside them, centred, from
  17.28 to 286.46 µm. The east strip then keeps 7.6 µm south and 7.3 µm
  north of the stack for cells, against about 29 µm each in release 2.0,
  and the FIFO's cells move into the channel and the outer strips.
* Keep-outs stay at 0.432 µm beside and 0.54 µm above and below each
  SRAM. M1 to M4 are blocked over the arrays. Their power mesh (M5 to
  M7) covers the taller column.
* The east pins stay where release 2.0 put them, while the SRAMs move by
  their step: port *p*'s SRAM centre is 18.8 µm south of its pins' centre
  at port 0 and 20.2 µm north of it at port 7. The read data of a port
  therefore runs up to about 20 µm further than in release 2.0, plus up
  to 5.6 µm along the taller pin column, far inside a fabric cycle.
* The counted utilization grows by 8 x 45.9 = 367 µm² over a core of
  118,064 µm², 0.31 points, to about 63.1% against release 2.0's 62.8%,
  inside the floorplan check's band of 62 ± 2%. The working build
  measures 62.7% at placement and 63.3% after routing.
* Pin access. The 128x64's M4 supply rails start 0.048 µm inside its pin
  edge (0.096 µm in the 64x64), so a via dropped onto a pin puts its M4
  area patch on a rail. M5 is therefore kept clear over each SRAM's pin
  edge, from 0.048 µm outside to 0.036 µm inside, and each pin leaves on
  M4 with its via west of the array (design review, row D1).
* IR drop. The SRAM column keeps its place and its feed from the last
  column of bumps, and sign-off counts 2 mW for each SRAM as before (an
  estimate for the deeper array). The drop is expected near release 2.0's
  1.59% and 1.73%, against the top's share of 2.25%.

If this column cannot route with no gcell edge over capacity and with
timing met, the next attempts are a split column (four SRAMs beside each
tile row, their pins facing the channel) and the arrays beside the
feeders' strip. If three such attempts fail, the smallest outline that
holds the SRAMs at 1.3:1 within the specification's 133,700 µm² is used,
pins on the same edges in the same order, and release 2.1 is then no
drop-in.

Clock trees at the top
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's top held hold at FF by +5.6 ps, on a sample input into
``u_feeder7`` clocked 55 ps after the port register nearest the mean
arrival. Its tree reached tiles 4 and 5 about 35 ps after tiles 6 and 7,
and ``clk_fabric`` had two buffer levels more than the grade's first
build. The derivative's trees were traced again (run record Release 2.1,
the top's layout). Built on the derivative's netlist, the tree reaches
tiles 4 and 5 with tiles 0 and 1, and ``clk_fabric`` has six levels of
buffers instead of eight or nine. One gradient is left: after routing the
east columns' tiles see the edge about 18 ps before the west columns',
because the long trunks to them come out faster on their routed wires
than the tree's placement estimate. Balancing it on the routed wires cost
more insertion and setup slack than it gained, so the tree stays as built,
within every limit, with hold at +10.0 ps at FF in the working build's
sign-off.

Verification plan
=================

The specification and a bit-exact Python model come before the RTL. The
model defines the encoder, the mapping, the test channel and every rounding
in this plan. It has a cycle-accurate model of the tile at its ports and a
model of the top that predicts the ordered streams (decoded words,
decisions and responses) and the overflow flag. The timing across the two
clocks is not modelled.

The tile model is called once a cycle. Its outputs are those visible
during the cycle, which depend only on the registers, and the edge at the
end of the cycle is then applied with that cycle's inputs. The test
channel rounds each ISI and FEXT term half up on its own, adds the noise
rounded half up, and takes the symbols before the first as level 0. The
inverse map takes the letter of a 3-bit code outside -2 to +2 from its
bit 0 and gives it index 0. No decision produces such a code.

* Model tests: the encoder against the inverse map for all bytes and both
  parities, the point lists (64 distinct points each, disjoint), the
  trellis tables, error-free decoding of a noiseless channel with exact
  coefficients, the modulo bound on a worst-case drive, LMS convergence
  from zero coefficients on a noisy crosstalk channel, the write-wins
  collision, deskew 0 and 16, every tie rule and estimate saturation.
* Tile bench, self-checking and cycle-exact against the tile model at
  every output in every cycle: a sustained workload with LMS enabled that
  prints the throughput figure, gaps in ``smp_valid``, a core reset in
  mid-traffic with a register access in the first cycle after it, the
  register map with its errors, a configuration write in the cycle of an
  LMS update, estimate and coefficient saturation, metric wrap-around from
  the largest compare spread found at the tile's tap count, compare and
  coset ties, LMS convergence, and the 20-cycle latency as an assertion.
* Top bench, self-checking against the ordered streams: a sustained
  workload on all eight ports with ``dat_ready`` high that prints the
  throughput figure, the 24 + *d* latency as an assertion, deskew 0, 16
  and 17, configuration errors and order, a core reset alone with a write
  in flight, a fabric reset alone in mid-traffic, a core reset with a word
  offered and ``dat_ready`` low, an access in the first cycle after each
  reset, and FIFO full with ``dat_ready`` held low past 128 words.
* Throughput figure: the bench line ``FIGURE port_bits_per_cycle`` gives
  the decoded bits per core cycle of the slowest port, measured over a
  steady-state window. The window opens at the first word delivered and closes while
  samples still flow, and samples keep flowing for at least 30 + *d* + 8
  cycles after it closes, so a full-rate stream reads 8. The target is 8.
* The project's own scripts: a simulation that shifts a pattern through
  every scan chain, a four-state simulation showing that no control output
  stays unknown once reset has acted, timing of the flattened hierarchy
  with the worst ACS-loop slack of each of the eight tile instances,
  utilization by the definitions above, clock skew and insertion, the SLVT
  share, and a CI check that compares the placed design and the flow
  settings with the floorplan and scan plan (utilization, blockages, pin
  sides, macro orientations, chain count and routing layers).
* Proofs for mutants that no bench can catch, because they change no
  output: a mutant that survives the benches gets a better test or a
  proof (``make proofs``). A prefix node of the compare adder that the
  sign bit never uses, the partial sum's gate held open or its loaded flag
  held set, and the register port's status loaded between responses are
  each proved unobservable at the top's outputs, and the LMS sample rows,
  which have no reset since release 1.1, are proved to give the same
  history as rows that reset. Each proof has a bad input that fails.
  The top workload's port 0 carries one sample placed so that a decision
  rests on a long carry in an estimate adder, which a search in the model
  found.
* Sign-off runs the benches on RTL and netlists, coverage, mutants,
  equivalence, clock-domain crossings, timing in both modes at both
  corners, the electrical limits, the layout, the power grid and IR drop,
  and DRC and LVS, at each level.

The runs of both benches, and the review rows that each covers, are listed
in the Guangxi-VD design review. Figures in this plan that name no run
are estimates or targets. Measured results are recorded under ``runs/``
with the run that produced each.
