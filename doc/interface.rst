====================
Guangxi-VD interface
====================

``gvd_top`` decodes eight receive ports. Port *p* is decoded by tile
instance ``u_tile``\ *p* (a ``gvd_tile``), and pair *k* is one of the
four wire pairs of a port. The arithmetic and the pipeline behind these
ports are in the Guangxi-VD plan.

Clocks and domains
==================

========== ========= ====================================================
Clock      Period    Serves
========== ========= ====================================================
clk_core   0.800 ns  samples, decisions, tiles, feeders, register agents,
                     FIFO write side
clk_fabric 2.5 ns    decoded data stream, configuration streams, handler,
                     FIFO read side
========== ========= ====================================================

The two clocks are asynchronous. In the shift mode both run at 10 ns and
stay asynchronous to each other. Every port below except the clocks and
resets is sampled or driven on the rising edge of its clock. Resets are
active low and asynchronous at the pins.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - Core clock, 1.25 GHz
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset
   * - clk_fabric
     - in
     - 1
     -
     - Fabric clock, 400 MHz
   * - rst_fabric_n
     - in
     - 1
     - async
     - Fabric reset
   * - smp_valid
     - in
     - 8
     - clk_core
     - Bit *p*: a sample word for port *p* is present
   * - smp_data
     - in
     - 256
     - clk_core
     - Port *p* at [32p+31:32p]. Pair *k* is byte *k* of the port's word,
       an 8-bit two's complement sample
   * - dec_valid
     - out
     - 8
     - clk_core
     - Bit *p*: one-cycle pulse with each final decision of port *p*
   * - dec_symbol
     - out
     - 96
     - clk_core
     - Port *p* at [12p+11:12p]. Pair *k* at bits [3k+2:3k] of the port's
       field, the decided PAM5 level as 3-bit two's complement
   * - dat_valid
     - out
     - 8
     - clk_fabric
     - Bit *p*: port *p* offers a decoded word
   * - dat_data
     - out
     - 512
     - clk_fabric
     - Port *p* at [64p+63:64p]. Byte *i* ([8i+7:8i] of the port's field)
       is the *i*-th decoded byte of the word
   * - dat_ready
     - in
     - 8
     - clk_fabric
     - Bit *p*: the fabric takes port *p*'s word
   * - cfg_in_valid
     - in
     - 1
     - clk_fabric
     - A request word is present
   * - cfg_in_data
     - in
     - 32
     - clk_fabric
     - Request word
   * - cfg_in_ready
     - out
     - 1
     - clk_fabric
     - The handler takes the request word
   * - cfg_out_valid
     - out
     - 1
     - clk_fabric
     - A response word is present
   * - cfg_out_data
     - out
     - 32
     - clk_fabric
     - Response word
   * - cfg_out_ready
     - in
     - 1
     - clk_fabric
     - The fabric takes the response word
   * - scan_en
     - in
     - 1
     - shift
     - Scan shift enable and clock-gate test enable. Held at 0 in
       functional use
   * - scan_in
     - in
     - 72
     - shift
     - Bit 8t+c is chain *c* of tile *t*. Bits 64 to 71 are the top's own
       chains
   * - scan_out
     - out
     - 72
     - shift
     - As ``scan_in``

Tile ports
==========

Every tile input and output is registered inside the tile. The tile is
instantiated only inside ``gvd_top``, and its ports are listed here for its
own testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - Name
     - Dir
     - Width
     - Meaning (all on ``clk_core``)
   * - clk_core
     - in
     - 1
     - Core clock
   * - rst_core_n
     - in
     - 1
     - Synchronous active-low reset, already synchronized by the top
   * - smp_valid
     - in
     - 1
     - A sample word is present
   * - smp_data
     - in
     - 32
     - Pair *k* at [8k+7:8k]
   * - dec_valid
     - out
     - 1
     - One-cycle pulse after each advance that writes a valid decision
   * - dec_symbol
     - out
     - 12
     - Final decision, pair *k* at [3k+2:3k]
   * - dat_valid
     - out
     - 1
     - Same timing as ``dec_valid``
   * - dat_byte
     - out
     - 8
     - Decoded data byte Sd[7:0] of the same symbol
   * - cfg_valid
     - in
     - 1
     - Register access request, at most one a cycle
   * - cfg_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 8
     - Register address
   * - cfg_wdata
     - in
     - 16
     - Write data
   * - cfg_rvalid
     - out
     - 1
     - Response, two cycles after the request
   * - cfg_rdata
     - out
     - 16
     - Response data
   * - cfg_status
     - out
     - 2
     - 00 ok, 01 address error, 10 range error
   * - scan_en
     - in
     - 1
     - Scan shift enable and clock-gate test enable
   * - scan_in
     - in
     - 8
     - Chains 0 to 7
   * - scan_out
     - out
     - 8
     - Chains 0 to 7, tied low until the chains are stitched

Samples and decisions
=====================

A sample word is taken at every rising ``clk_core`` edge at which its
``smp_valid`` bit is high. There is no back-pressure, and any pattern of
gaps is allowed. At the tile, an edge at which ``rst_core_n`` is low takes
no sample.

* The tile decodes one symbol for each sample taken. After a reset the
  first 18 samples fill the pipeline and give no output. From then on each
  sample gives exactly one ``dec_valid`` pulse, one cycle after the
  advance that writes it, and a gap never repeats an output.
* At the tile, ``dec_symbol`` and ``dat_byte`` are written at every
  advance, during the fill too, and hold their values otherwise.
* At the top, ``dec_symbol`` is meaningful in the cycles in which
  ``dec_valid`` is high.
* Latency with continuous input: a sample at the tile pins in cycle *c*
  gives its outputs in cycle *c* + 20. At the top, pair *k*'s sample at the
  pins in cycle *c* is part of the decision shown in cycle *c* + 24 + *d_k*,
  where *d_k* is that pair's deskew.
* Deskew: each pair has a line of 16 earlier valid samples, reset to 0 and
  shifted on every sample taken. The symbol passed to the tile holds pair
  *k*'s sample from *d_k* samples earlier.

Decoded data stream
===================

Each port has its own ``dat_valid``, ``dat_data`` and ``dat_ready``. A word
moves at a rising ``clk_fabric`` edge at which both ``dat_valid`` and
``dat_ready`` are high. Once ``dat_valid`` is high it stays high, and
``dat_data`` stays unchanged, until the word moves. The only exception is
a fabric reset, which clears the offer. ``dat_ready`` may be low for any
number of cycles.

* A port's decoded bytes are packed eight to a word in decode order, the
  first into byte 0. Packing starts at byte 0 after every reset.
* Words leave at most one every two ``clk_fabric`` cycles (200 M words/s).
  A port decodes at most 156.25 M words/s at 1.25 GHz, so with
  ``dat_ready`` held high the FIFO never fills.
* The FIFO holds 128 words and the output register one more. At a
  port's full rate this rides out a stall of ``dat_ready`` of about
  820 ns at 1.25 GHz (910 ns at 1.125 GHz, 140.6 M words/s). Release 2.0 and earlier hold
  64 words, and that depth is the only difference at the ports between
  release 2.1 and release 2.0.

Configuration streams
=====================

``cfg_in_*`` and ``cfg_out_*`` follow the same valid/ready rules as the
decoded data stream. Every request word that moves on ``cfg_in`` gets
exactly one response word on ``cfg_out``, and responses come in the order
of their requests. The handler may hold ``cfg_in_ready`` low for any
number of cycles, for example while responses wait on ``cfg_out_ready``.
How many requests it takes ahead of their responses is not specified, so an
environment must take responses to keep requests moving. The present
handler takes one: ``cfg_in_ready`` falls when a request moves and rises
after its response has moved. Each request makes its access in one
``clk_core`` cycle between the edge at which it moves on ``cfg_in`` and the
edge at which its response appears on ``cfg_out``.

Request word
------------

======== ========= ====================================================
Bits     Field     Meaning
======== ========= ====================================================
[31:30]  op        00 read, 01 write, 10 and 11 reserved
[29:27]  port      Port 0 to 7
[26:16]  address   Register address within the port
[15:0]   data      Write data, ignored for a read
======== ========= ====================================================

Response word
-------------

======== ========= ====================================================
Bits     Field     Meaning
======== ========= ====================================================
[31:30]  status    See the status codes below
[29:27]  port      Port of the request
[26:16]  address   Address of the request
[15:0]   data      Read value after a read, the register's value after
                   the write after a write, 0 after an error
======== ========= ====================================================

Status codes
------------

====== ============= =====================================================
Code   Name          Cause
====== ============= =====================================================
00     ok            Done
01     address error Reserved op, an address outside the map, a tile
                     address error
10     range error   Write data outside the register's range
11     reset error   The core domain was in reset when the request needed
                     it, or the core reset reached the agent before the
                     request's access
====== ============= =====================================================

A request answered with an error changes no register. An address error
takes precedence over a range error. A reserved op is always answered
with 01, during a core reset too. When a request with any other address
error meets a core reset, either code (01 or 11) may be given.

Registers
=========

Port address map
----------------

Every port has the same map. All registers are in the core domain and
return to their reset values on a core reset. The overflow flag is also
cleared by a fabric reset, which empties the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Content and errors
   * - 0x000-0x0FF
     - Tile registers
     - per tile
     - per tile
     - Address bits [7:0] go to the tile's register port. Status and data
       are the tile's (see Tile registers)
   * - 0x100 + *k*
     - DESKEW\ *k*
     - rw
     - 0
     - Deskew of pair *k* (0 to 3) in valid samples, in bits [4:0], with
       bits [15:5] reading 0. A write of a value above 16 is a range error
   * - 0x108
     - FIFO_STATUS
     - rw
     - 0
     - Bit 0 is the sticky overflow flag. Writing 1 to bit 0 clears it,
       writing 0 leaves it. A write with any of bits [15:1] set is a range
       error
   * - others
     -
     -
     -
     - Address error (this includes 0x104 to 0x107 and 0x109 to 0x7FF)

Tile registers
--------------

The tile's register port has an 8-bit address and 16-bit data.

.. list-table::
   :header-rows: 1
   :widths: 18 12 7 9 54

   * - Address
     - Name
     - Access
     - Reset
     - Content and errors
   * - 0x00
     - CTRL
     - rw
     - 0x0010
     - Bit 0 enables adaptation. Bits [7:4] are the LMS step in
       coefficient LSBs (0 to 15). A write with any of bits [15:8] or
       [3:1] set is a range error
   * - 0x01
     - STATUS
     - ro
     - 0x0000
     - Bit 0 (filled) is 1 from the first valid output after reset. Bit
       1 (clipped) latches a saturated LMS estimate and clears on a read.
       Bits [15:2] read 0. A write is an address error
   * - 0x10 + *p*
     - ISI\ *p*
     - rw
     - 0
     - ISI coefficient of pair *p* (0 to 3), 10 bits sign-extended to 16.
       A write whose bits [15:9] are not all equal is a range error
   * - 0x40 + 16\ *p* + 4\ *q* + *t*
     - FEXT\ *pqt*
     - rw
     - 0
     - FEXT coefficient of victim pair *p*, aggressor pair *q* and tap *t*
       (lag 2 + *t*), format and range as ISI. *q* = *p*, or *t* at or
       above ``FEXT_TAPS``, is an address error
   * - others
     -
     -
     -
     - Address error

The data of a successful write response equals the written value, since
every accepted write stores all its bits. STATUS reads 1 in every access
cycle from the one in which the first ``dec_valid`` pulse after reset is
high.

The clipped flag
----------------

STATUS bit 1 helps bring up the adaptation. It was added in release 1.2 by
a metal-only ECO on release 1.1's tile (Guangxi-VD plan, section Release
1.2). An LMS edge is a rising ``clk_core`` edge at which the LMS registers
its error signs. That is an edge with ``rst_core_n`` high that comes one
edge after a sample was taken (the pipeline's advance) and ends a cycle in
which STATUS bit 0 is 1. The
LMS estimate of pair *k* saturates when its sum S lies outside -2,048 to
2,047 (Guangxi-VD plan, section LMS adaptation), whether adaptation is
enabled or not.

* A saturation of any pair's estimate in the cycle that an LMS edge ends
  is registered at that edge. Call the edge *e*.
* The flag is set at edge *e* + 1. A read whose access cycle begins at
  *e* or earlier returns the flag as it was before the saturation, and
  the next read returns 1. From *e* + 1 every read returns 1 until a
  read or a core reset clears the flag.
* A read returns the flag as held in its access cycle and clears it at
  the edge that ends that cycle. A saturation registered at that edge or
  later sets it again one edge later, so the next read returns 1.
* A core reset clears it, and with no saturation registered since the
  reset it reads 0.

With bit 1 of a STATUS read ignored, every output in the functional mode
equals that of release 1.1 in every cycle. At the top a read of port
*p*'s address 0x001 returns the tile's STATUS with the flag.

The scan chains belong to each release's netlist, not to this interface.
Each release orders its chains by placement, so their lengths and the
place of each flop in them change with the layout; the Guangxi-VD
integration notes give the lengths of the release they describe. Every
stage is an SDFH flop with an inverting output.

Tile register port timing
-------------------------

============ ============================================================
Cycle        At the tile
============ ============================================================
*t*          ``cfg_valid`` high with ``cfg_write``, ``cfg_addr`` and
             ``cfg_wdata``, taken at the edge that ends the cycle
*t* + 1      Access cycle. A read takes the value held in this cycle. A
             write is stored at the edge that ends it
*t* + 2      ``cfg_rvalid`` high for one cycle with ``cfg_rdata`` and
             ``cfg_status``
============ ============================================================

Requests may come in consecutive cycles and their responses follow in
consecutive cycles. ``cfg_rdata`` and ``cfg_status`` are meaningful only
with ``cfg_rvalid``. They load only with a response and hold their values
otherwise, and a reset clears them to 0.

A request taken at an edge at which ``rst_core_n`` is low is ignored. With
``rst_core_n`` low at the edge that ends the access cycle, there is no
response and the write is not kept. At the edge that ends the response
cycle the response has already been visible for that cycle, so a reset
there only clears the response registers and replaces the written value
with the reset value.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration write to a coefficient in the access cycle of its LMS
       update
     - The write wins and that update is lost. Other coefficients update as
       usual
   * - Read of a coefficient in the access cycle of its LMS update
     - Returns the value from before the update
   * - CTRL write in the cycle of an LMS update
     - The update uses the CTRL value held in that cycle. The new value
       applies from the next update
   * - Read after a write to one address
     - Returns the written value, unless an LMS update of that coefficient
       came between. The tile serves one access a cycle in order, and the
       top serves requests one at a time in order, so a read and a write
       never meet in one cycle
   * - Deskew write with samples flowing
     - The new delay applies from one valid sample taken between the
       moment the request moves on ``cfg_in`` and the moment its response
       appears on ``cfg_out``.
       At that sample the pair skips or repeats samples once, by the
       difference of the old and new delay, and decoding around it is not
       defined. With ``smp_valid`` low from before the request until after
       its response, the change is exact: the next sample of pair *k* leaves
       the line *d_k* samples late with the new *d_k*
   * - FIFO read and write
     - Never on one word. The read side reads only words whose pointer has
       crossed
   * - FIFO full
     - A word whose byte 0 finds 128 unread words (by the synchronized read
       pointer) is dropped whole and sets the overflow flag. Later words
       are written again as soon as space is seen. Every delivered word is
       whole and in order. With ``dat_ready`` held low from an empty FIFO,
       129 words are kept (128 in the FIFO and one in the output register)
   * - Overflow clear and a drop in one ``clk_core`` cycle
     - The flag stays set
   * - Request with an error
     - Answered with its status and data 0. Nothing changes
   * - Core reset alone
     - See Resets
   * - Fabric reset alone
     - See Resets

Resets
======

Each reset pin goes through a two-flop synchronizer in its own domain,
which delays both the start and the end of the reset. The synchronized
reset is then also synchronized into the other domain. Each reset must be
held low for at least 8 ``clk_fabric`` cycles. No port takes
a transfer while the logic behind it is in reset.

In the rules below, E1 is the first rising ``clk_core`` edge at which
``rst_core_n`` is sampled high, and E2, E3 and E4 are the edges after it.
F1 and the edges after it (F2 to F6) are the same for ``rst_fabric_n`` and
``clk_fabric``. Each side takes one edge more than the synchronizer,
because its reset is registered once more for distribution. A testbench
that releases a pin just after an edge has E1 (or F1) as the next edge.

Core reset alone
----------------

* Samples taken while the core logic is in reset are dropped, up to and
  including E3. A sample presented in the first cycle after the release
  is dropped. The first sample accepted is the one at E4, and the tiles
  then fill again (18 samples).
* ``dec_valid`` is low during the reset and until the fill completes.
* Every core register takes its reset value (coefficients 0, CTRL 0x0010,
  deskew 0, overflow flag 0), and the deskew lines are cleared to 0.
* Both FIFO pointers are held at 0, so the words in the FIFO are lost. A
  word already on ``dat_*`` remains offered until the fabric takes it. The
  read side keeps reading until the reset reaches it, within two
  ``clk_core`` and three ``clk_fabric`` edges after the pin falls, so up to
  two more words decoded before the reset may be offered. Every word
  offered after those is one decoded after the reset.
* A request that needs the core domain during the reset is answered with
  a reset error. A request in flight when the reset starts is answered
  either ok, if its access was made before the reset reached the core
  logic (the reset then undoes a write), or with a reset error and no
  effect. No request is executed after the reset.
* The handler learns of the end of the core reset through its
  synchronizer, so a request that moves on ``cfg_in`` up to two
  ``clk_fabric`` cycles after E3 may still be answered with a reset error,
  and then has no effect. One that moves later is answered normally.
  ``cfg_in_ready`` is not affected.

Fabric reset alone
------------------

* With Y1 the first ``clk_fabric`` edge at which ``rst_fabric_n`` is
  sampled low, ``cfg_in_ready`` is low from Y4, and ``cfg_out_valid`` and
  ``dat_valid`` are cleared at Y4, so a response or word can still move at
  Y4.
* After the release, ``cfg_in_ready`` is low at every edge up to and
  including F5 and high at F6, once the fabric reset has also ended in the
  core domain. A request presented from the first cycle after the release
  is held by the environment and moves once ``cfg_in_ready`` rises. It is
  then answered normally.
* Outstanding requests and responses are discarded without an answer. A
  write that the reset interrupts may or may not have taken effect, so the
  register may hold either value. A STATUS read that the reset interrupts
  may have cleared the clipped flag without reporting it.
* ``dat_valid`` stays low from Y4 until a word decoded after the reset is
  ready. Both FIFO pointers are held at 0. The write side restarts
  at byte 0 with the first decoded byte after it leaves reset. Which byte
  that is depends on the crossing, so only the order of the bytes is
  defined across a fabric reset.
* The tiles keep decoding, decisions keep flowing on ``dec_*``, and the
  coefficients, CTRL and deskew keep their values. The overflow flag is
  cleared with the FIFO.

Both resets
-----------

When the resets overlap, each part follows the reset of its own domain,
and the next word offered is one decoded after both have ended.
