First synthesis and placement
=============================

This run took the RTL at LANES = 2 through ``make synth``, ``make place`` and ``make ci-place``
on 2026-12-19, with 8 threads. The units were still changing during the session, so the counts
below belong to the RTL of the last run and will move a little with each landing.

Synthesis
---------

Synthesis at SS with RVT and LVT gave 59,138 cells and 10,637 flops, and 8,313 um2 of cells
without the macros. The plan expected about 45,000 cells, 11,000 flops and 7,400 um2 after scan,
so the cells came out about 30% over the estimate while the flops matched it. Counts by unit
(``build/weaver_dmvr/synth_units.txt``):

===========  ======  ======  ========
Unit          Cells   Flops  Area um2
===========  ======  ======  ========
u_bdof       12,052   1,831   1,645.3
u_interp1    11,152   2,040   1,556.9
u_interp0    10,743   2,040   1,551.3
u_sad         5,665     905     791.8
u_bilinear0   4,170     524     577.6
u_bilinear1   4,099     513     573.8
u_refine      2,655     199     338.5
g_win_bank    1,774     846     318.4
u_out         1,643     382     237.3
top level     1,396       0      72.4
others        3,789   1,357     649.6
total        59,138  10,637   8,312.9
===========  ======  ======  ========

The 1,396 top-level cells are mostly inverters between units. They come from keeping the unit
borders for these counts, since every ASAP7 flop has only QN.

Floorplan
---------

With scan the cells take 9,088 um2, and with 2,247 um2 of macros at 54% the outline became
300.7 x 75.6 um (3.98:1), against the plan's first estimate of 265 x 66 um::

  floorplan: die 300.672 x 75.600 um, core 296.352 x 71.280 um, cells 9088.3 um2, macros 2247.2 um2, utilization 53.7%

The width first followed the height before it was rounded to whole steps of 2.16 um, which
left the outline at 3.97 to 3.98:1. The width now follows the rounded height, and the last run
gave 302.4 x 75.6 um, 4.00:1. The macro row, the four pin channels under hard blockages and the
pins by edge passed the floorplan check::

  floorplan: die 302.400 x 75.600 um (4.000:1), utilization 53.6%, 8 macros, 6 channels, 435 pins
  scan: 10637 flops in chains of 1511 1510 1511 1511 1512 1511 1511 60, 4 synchronizer first stages

Unconnected supplies
--------------------

The first CI check after global placement failed with 21,560 supply pins off the grid::

  CI check failed: supply pin g_win_bank\[0\].u_bank0.rdata\[1\]$_DFFE_PP_/VSS is not on a GROUND net

The scan swap rebuilds every flop after the grid's ``global_connect``, so the new flops had no
supply nets. We now run ``global_connect`` after the swap, after stitching and after each repair
step. The same check then passed in both modes.

===============================  ======  =====
CI check                         Before  After
===============================  ======  =====
supply pins off the grid         21,560      0
unconstrained endpoints (func)        0      0
unconstrained endpoints (shift)       0      0
illegal macros                        0      0
===============================  ======  =====

Placed timing
-------------

After timing-driven placement, repair and detailed placement the design meets 1.0 ns at SS in
func with ideal clocks, scan flops, clock gates, derates and uncertainty in::

  worst setup slack 52.0 ps
  total negative setup slack 0.0 ps
  worst hold slack 20.5 ps (slow corner, ideal clocks)

The closest units (``reports/place_units.rpt``):

===========  ==========  =======================================================
Unit         Worst (ps)  Worst path
===========  ==========  =======================================================
u_interp0          52.0  strip[10] to g_lane[0].u_lane.h_left[15]
u_bdof             54.2  lane_ctx[4] to term[124]
u_refine           57.7  remainder_x[0] to remainder_x[4]
u_bilinear1        60.0  read_word[3] to horizontal[108]
u_interp1          69.9  g_lane[0].u_lane.history[2][0] to v_right[18]
u_sad              88.3  pair_sum[127] to cost[220]
===========  ==========  =======================================================

Repair left 71% of the cells RVT and 29% LVT. The last run, on the 4:1 outline and the RTL of
a landing later, gave +26.2 ps with ``u_bdof`` closest (``lane_vertical[3][11]`` to
``term[89]``). Runs of the same day on older RTL gave +14 to +52 ps, so these margins move with
each landing and leave little for the clock tree's skew.

What was not run
----------------

No clock tree, routing, extraction or hold repair ran here, and the FF corner was not loaded.
The slacks above rest on placement estimates and ideal clocks. The macro figures rest on the
kit's typical-only SRAM view and are estimates.
