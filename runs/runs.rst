====
Runs
====

One row for each run that decided something. Slack is the worst at the slow
corner in ps, hold at the fast corner, overflow from global routing and DRC
from the router's checker. Area is the placed cell area in µm², macros
included. Runs on provisional tile views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 9 10 8 8 6 10 9

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Feeders free
     - top
     - place
     - -50.4
     - -172.4
     - -8.0
     -
     -
     - 151,822
     - gvd_top_place
   * - Feeder registers placed, scan ports 50 ps
     - top
     - place
     - -16.5
     - -45.1
     - -6.2
     -
     -
     - 151,794
     - gvd_top_place
   * - Strips 7.56 µm
     - top
     - global route
     -
     -
     -
     - GRT-0232
     -
     -
     - gvd_top_route
   * - SRAM rows on track, 28.08 µm apart
     - top
     - detailed route
     - +69.4
     - 0
     - +10.4
     - 0
     - 0
     - 152,490
     - gvd_top_route
   * - Two-pass clock tree, tile v2
     - top
     - final and GDS
     - +3.6
     - 0
     - +10.3
     - 0
     - 0
     - 152,306
     - gvd_top_route
   * - Final, tile v3
     - top
     - final and GDS
     - +8.2
     - 0
     - +10.2
     - 0
     - 0
     - 156,986
     - gvd_top_route
   * - Tile synthesis, no Vt price
     - tile
     - synthesis
     - -28 (estimate)
     -
     -
     -
     -
     - 10,087
     - gvd_tile_synth
   * - Tile synthesis, Vt price 0.25
     - tile
     - synthesis
     - -31 (estimate)
     -
     -
     -
     -
     - 10,266
     - gvd_tile_synth
   * - Tile repair free in Vt (61% SLVT)
     - tile
     - global route
     - -8.3
     - -105.7
     - +15.0
     -
     -
     - 11,858
     - gvd_tile_place
   * - Tile SLVT barred in repair
     - tile
     - global route
     - -175.4
     - -257,079
     - +1.8
     -
     -
     - 11,418
     - gvd_tile_place
   * - Tile Vt kept, SLVT repeaters barred
     - tile
     - detailed route
     - -91.7
     - -90,561
     - +2.5
     -
     - 0
     - 11,407
     - gvd_tile_place
   * - Tile SLVT held at 33%
     - tile
     - final and views
     - -8.5
     - -184.7
     - +16.4
     - 0
     - 0
     - 11,801
     - gvd_tile_place
   * - Tile repair at high effort
     - tile
     - final and views
     - +0.6
     - 0
     - +16.7
     - 1
     - 0
     - 12,020
     - gvd_tile_route
   * - Top, channel between the tile rows
     - top
     - final and GDS
     - +77.5
     - 0
     - +10.3
     - 0
     - 0
     - 156,997
     - gvd_top_route
   * - Top, clock skew cap 30 ps
     - top
     - final and GDS
     - +69.7
     - 0
     - +10.1
     - 0
     - 0
     - 156,892
     - gvd_top_route
   * - Tile RTL c661e74
     - tile
     - final and views
     - +20.9
     - 0
     - +16.1
     - 1
     - 0
     - 13,080
     - gvd_tile_final
   * - Tile at one FEXT tap, first grid
     - tile
     - final and views
     - +10.5
     - 0
     - +15.8
     - 0
     - 0
     - 9,321
     - gvd_tile_fext1
   * - Tile, M2 rails, straps 5.4 µm
     - tile
     - sign-off
     - +22.7
     - 0
     - +16.0
     - 0
     - 0
     - 9,434
     - gvd_tile_fext1
   * - Top on the one-tap tile
     - top
     - final and GDS
     - +91.3
     - 0
     - +10.7
     - 0
     - 0
     - 123,730
     - gvd_top_fext1
   * - Top, pins in their half
     - top
     - final and GDS
     - +100.8
     - 0
     - +10.2
     - 0
     - 0
     - 123,744
     - gvd_top_fext1
   * - Top, M2 rails, strips 9.72 µm
     - top
     - final and GDS
     - +29.2
     - 0
     - +8.9
     - 0
     - 0
     - 124,012
     - gvd_top_fext1
   * - Top, M1 rails, strips 9.72 µm
     - top
     - global route
     -
     -
     -
     - GRT-0232
     -
     -
     - gvd_top_fext1
   * - Top, M2 rails, strips 10.8 µm
     - top
     - final and GDS
     - +60.3
     - 0
     - +6.6
     - 0
     - 0
     - 123,798
     - gvd_top_fext1
   * - Top, one SRAM column, 2 µm M8/M9 straps
     - top
     - detailed route
     -
     -
     -
     - 0
     - 293
     -
     - gvd_top_one_column
   * - Top, one SRAM column, 1.4 µm straps
     - top
     - final and GDS
     - +38.7
     - 0
     - +10.2
     - 0
     - 0
     - 121,605
     - gvd_top_one_column
   * - Tile for 8.1 µm strips (scratch build)
     - tile
     - final and GDS
     - +17.6
     - 0
     - +15.9
     - 5
     - 0
     - 9,306
     - gvd_top_outline
   * - Top, 8.1 µm strips (scratch build)
     - top
     - global route
     - +76.8
     - 0
     - +10.1
     - 62
     -
     - 121,790
     - gvd_top_outline
   * - Tile with spare cells
     - tile
     - final and GDS
     - +17.5
     - 0
     - +15.8
     - 6
     - 0
     - 9,439
     - gvd_top_outline
   * - Top, 8.1 µm strips, spare cells
     - top
     - final and GDS
     - +80.7
     - 0
     - +10.4
     - 33
     - 0
     - 121,996
     - gvd_top_outline
   * - Tile, release 1.1 RTL without the LMS ring (scratch build)
     - tile
     - final and GDS
     - +31.2
     - 0
     - +16.0
     -
     - 0
     - 7,824
     - gvd_tile_recovery
   * - Tile with the LMS ring (scratch build)
     - tile
     - final and GDS
     - +33.2
     - 0
     - +15.5
     - 3
     - 0
     - 7,932
     - gvd_tile_recovery
   * - Tile, switching power priced (scratch build)
     - tile
     - final and GDS
     - +6.5
     - 0
     - +16.0
     - 3
     - 0
     - 7,725
     - gvd_tile_recovery
   * - Tile, release 1.1
     - tile
     - final and GDS
     - +30.3
     - 0
     - +15.9
     - 1
     - 0
     - 7,967
     - gvd_tile_recovery
   * - Top, spare groups held at 64 µm
     - top
     - final and GDS
     - -249.7
     - -249.7
     - +10.1
     - 188
     - 0
     - 104,262
     - gvd_tile_recovery
   * - Top, release 1.1
     - top
     - final and GDS
     - +91.3
     - 0
     - +10.1
     - 254
     - 0
     - 104,248
     - gvd_tile_recovery
   * - ECO 1, one event flop behind the four saturation tests
     - tile
     - ECO routed
     - -37.6
     -
     - +15.9
     -
     - 0
     -
     - release_1.2_eco
   * - ECO 2, a flop for each test, gates in list order
     - tile
     - ECO routed
     - +9.6
     - 0
     - +15.9
     -
     - 0
     -
     - release_1.2_eco
   * - ECO 2, read data gate first (release 1.2)
     - tile
     - ECO routed
     - +29.6
     - 0
     - +13.2
     -
     - 0
     - 7,899.5
     - release_1.2_eco
   * - Release 1.2 tile at 800 ps (sign-off)
     - tile
     - sign-off
     - -51.1
     - -22,070
     - +12.3
     -
     -
     - 7,915
     - release_2.0_trace
   * - Release 1.2 top at 800 ps (sign-off)
     - top
     - sign-off
     - -12.8
     - -12.8
     - +9.2
     -
     -
     -
     - release_2.0_trace
   * - Grade, first pass
     - tile
     - final
     - +23.2
     - 0
     - +15.9
     - 0
     - 0
     - 8,236
     - release_2.0_closure
   * - Grade, first pass
     - top
     - final
     - +45.8
     - 0
     - +10.3
     - 46
     - 0
     - 107,684
     - release_2.0_closure
   * - Channel 3.24 µm, strips 9.18 µm, density 0.70 (scratch build)
     - top
     - global route
     - +69.0
     - 0
     - +10.0
     - 5
     -
     - 107,630
     - release_2.0_closure
   * - The same, reserve 15% above M3 (scratch build)
     - top
     - global route
     - +44.3
     - 0
     - +10.0
     - 2
     -
     - 107,695
     - release_2.0_closure
   * - Power priced twice, slack spent (scratch build)
     - tile
     - final
     - +23.5
     - 0
     - +15.9
     - 0
     - 0
     - 8,387
     - release_2.0_closure
   * - Power priced on the workload (scratch build)
     - tile
     - final
     - +17.3
     - 0
     - +16.6
     - 0
     - 0
     - 8,348
     - release_2.0_closure
   * - Output budget 550 ps, margin 12 ps, wider tile
     - tile
     - final
     - +17.0
     - 0
     - +15.6
     - 0
     - 0
     - 8,338
     - release_2.0_closure
   * - Output budget 565 ps, Vt recovery to 12 ps (scratch build)
     - tile
     - final
     - +12.0
     - 0
     - +16.4
     - 0
     - 0
     - 8,451
     - release_2.0_closure
   * - Grade, Vt recovery to 5 ps in the functional mode (release 2.0 build)
     - tile
     - final
     - +6.5
     - 0
     - +16.1
     - 0
     - 0
     - 8,451
     - release_2.0_closure
   * - Grade, channel 3.24 µm, strips 8.64 µm (first build)
     - top
     - final
     - +73.4
     - 0
     - +10.4
     - 7
     - 0
     - 108,000
     - release_2.0_closure
   * - Grade, reset scheme at any clock ratio (release 2.0)
     - top
     - final
     - +48.6
     - 0
     - +10.1
     - 7
     - 0
     - 108,100
     - release_2.0_closure
   * - Deep FIFO, one SRAM column, first route
     - top
     - route
     - not read
     - not read
     - not read
     - 14
     - 2,560
     - not read
     - release_2.1_layout
   * - Deep FIFO, one SRAM column, M5 kept clear over the SRAM pins
     - top
     - final
     - +60.6
     - 0
     - +10.6
     - 7
     - 0
     - 108,626
     - release_2.1_layout
