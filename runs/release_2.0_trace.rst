=================================
Release 1.2's layout at 800 ps
=================================

The 1.25 GHz grade starts from release 1.2's routed tile (the ECO tile of commit a38ae30) and its top
(release 1.1's top database with the ECO tile's views), timed with the grade's constraints at 800 ps.
Both databases were rebuilt from commit 052a9f4 on this machine with ``make tile-final top-final
tile-eco-final``. We ran:

* ``signoff run --only slack,clocks`` on the ECO tile and ``--only slack`` on the top, with the
  grade's limits and constraints (both modes, SS, TT and FF, extracted parasitics, 5% OCV), each
  from a copy of the sign-off configuration whose ``[files]`` and tile views point at release 1.2's
  build;
* ``make flat-timing-top flat-timing-tile`` on the same files, with the grade's constraints;
* ``scripts/slack_classes.py`` on the sign-off runs' endpoint slacks, for the classes below.

Tile
====

Sign-off misses setup by 51.1 ps at SS in the functional mode, with 1,125 of 7,892 endpoints
failing (22.07 ns in all). Hold holds at +12.3 ps at FF, and the shift mode has 6.9 ns to spare::

    fail setup/func/SS: -0.051099 ns (at least 0), u_lookahead.symbol_sample[14]$_SDFF_PP0_/QN to
         u_metric.candidate_metric[97]$_SDFF_PP0_/D; 1125 of 7892 endpoints miss, by 22.07 ns in all
    PASS  clocks       10 of 10 items passed

.. list-table:: Worst setup slack at SS in the functional mode, by class of endpoint
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Class
     - Ends
     - Failing
     - Worst, ps
     - Worst path
   * - Candidate metrics (stage B, ``u_metric``)
     - 1,664
     - 592
     - -51.1
     - ``u_lookahead.symbol_sample`` to ``candidate_metric``
   * - LMS (``u_lms``)
     - 1,377
     - 8
     - -46.6
     - ``u_coefficients.fext_coef`` to ``error_sign``
   * - Look-ahead (stage L, ``u_lookahead``)
     - 1,024
     - 317
     - -44.8
     - ``u_acs.point_decision`` to ``corrected``
   * - Coefficients (``u_coefficients``)
     - 320
     - 97
     - -40.1
     - ``rst_core_n`` pin to ``isi_coef``
   * - ACS (``u_acs``), paths from the loop's registers
     - 326
     - 91
     - -30.3
     - ``metric_decision`` to ``metric``
   * - Register port (``u_registers``)
     - 100
     - 1
     - -29.7
     - ``rst_core_n`` pin to ``cfg_rdata``
   * - Clock-gate enables (``u_gate_*``)
     - 8
     - 6
     - -22.5
     - ``rst_core_n`` pin to ``u_gate_lms``
   * - Survivor memory
     - 3,008
     - 50
     - -19.5
     - ``u_acs.metric`` to ``newest``
   * - Output stage
     - 54
     - 5
     - -13.7
     - ``u_survivor.decided`` to ``dat_byte``
   * - Scan output (``scan_out``), functional mode
     - 8
     - 0
     - +4.2
     - last flop of chain 1 to the pin
   * - Other outputs (``dat_*``, ``dec_*``, ``cfg_*``)
     - 41
     - 0
     - +52.3
     - ``dat_byte[4]``

The reset pin's paths (``rst_core_n``, 240 ps outside the tile) fail into the coefficient and
read-data registers and into six of the eight clock gates' enables, which take the reset ORed with
their advance. The flat timing gives the ACS loop -37.1 ps in all eight instances and -59.5 ps
register to register (``u_tile6/u_lms.error_sign[1]``), with hold at +10.1 ps.

The tile's hold of 12.3 ps at FF, 3.2 ps under release 1.1's 15.5 ps, is the ECO's: the worst hold
path is ``u_registers.request_addr[2]`` to the scan input of ``spare_core_3_sdfhx1_1``, one of the
six spare flops that release 1.2's ECO stitched into chain 5 next to the register port. The ECO
repaired no hold, and that hop is the shortest of the new chain links. Without the spare cells the
worst hold is +15.5 ps, release 1.1's own figure.

Top
===

The top, timed with the ECO tile's timing views, misses setup by 12.8 ps on one endpoint at SS, and
the tile view's shortest period of 860.5 ps fails the 800 ps clock at every instance::

    fail setup/func/SS: -0.012836 ns (at least 0), scan_in[43] to u_tile5/scan_in[3];
         1 of 17248 endpoints miss, by 0.01284 ns in all
    fail min_period/func/SS: -0.060525 ns (at least 0), u_tile0/clk_core; 8 of 8 endpoints miss

.. list-table:: Worst setup slack of the top at SS in the functional mode
   :header-rows: 1
   :widths: 40 15 45

   * - Class
     - Worst, ps
     - Worst path
   * - Scan inputs of the north tiles, functional mode
     - -12.8
     - ``scan_in[43]`` to ``u_tile5/scan_in[3]``
   * - Feeders (deskew line)
     - +8.8
     - reset of feeder 5 to ``u_feeder5.line[0]``
   * - Tile decisions into the feeders
     - +13.6
     - ``u_tile3/dec_symbol[6]`` to ``u_feeder3.dec_symbol[6]``
   * - Agents
     - +24.1
     - ``u_agent5.deskew`` to ``response_data``
   * - Configuration handler
     - +30.2
     - ``u_agent1.response_data`` to ``cfg_out_data``
   * - FIFO write sides
     - +57.8
     - reset to ``u_fifo2.write_pointer``
   * - Decision outputs (``dec_*``)
     - +110.4
     - ``u_feeder6.dec_symbol[10]`` to ``dec_symbol[82]``

Hold holds at FF with +9.2 ps (``cfg_in_valid`` into the handler's state), and the shift mode at
SS has +30.2 ps (the handler's response path, bounded at 800 ps in both modes). The flat timing
gives the clock's insertion as 541.3 ps and its skew across the hierarchy as 42.5 ps, both within
their limits.

What the trace decided
======================

The misses lie in every stage of the tile and are 20 to 60 ps each, with no class beyond the reach
of cell choice: release 1.1 synthesized for area at 889 ps and held SLVT to 16.5% of the tile's
cells. The grade therefore starts by implementing the same RTL against 800 ps (plan, section The
1.25 GHz grade). The top's misses follow from the tile's view and from one scan path in the
functional mode, and its own classes meet.
