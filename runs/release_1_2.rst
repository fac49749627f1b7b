Release 1.2 layout and sign-off
===============================

Release 1.2 closes the release 1.1 function at 833 ps (1.2 GHz) at the
fixed outline. This record covers the runs that decided the RTL
registers, the grid and the Vt strategy, and the sign-off that followed.
Every run used 8 threads. Slack is the layout tool's own at SS
(``func`` setup) and FF (hold), unless the row names sign-off.

Release 1.1 RTL at 833 ps
-------------------------

The first run took the release 1.1 RTL and flow and changed only the
core period to 833 ps (commit ``09b37fa``). Synthesis, which maps for
the period, gave 62,804 cells against 58,509 at 1.0 GHz. Placement with
ideal clocks met with +29.5 ps, global route with +14.0 ps and the ECO
with +19.9 ps. The Vt recovery left 2.3% SLVT, 20.8% LVT and 76.9% RVT.
The whole sign-off of this layout passed every check but two:

::

  FAIL  ir           1 of 2 items passed, 1208 s
          fail drop/VSS: 2.0744 % (at most 2), 14.5 mV at g_win_bank[2].u_bank0.u_macro (106.672, 56.4)
  FAIL  record       14 of 19 items passed, 0 s

Setup was +22.6 ps at SS and hold +10.9 ps at FF in sign-off, and the
16x16 workload drew 112.9 mW (estimate), against 98.9 mW at 1.0 GHz.
The record check failed only because the figures had moved with the
period. So the release 1.1 paths were not as far from 833 ps as the
plan's path budget had them, and the one real miss was the IR drop.

Power grid
----------

Both rails had their worst points on the window banks' M4 rails (VSS
14.5 mV at ``g_win_bank[2].u_bank0``, VDD 13.8 mV at
``g_win_bank[1].u_bank0``), while the mean drop was 1.5 mV. To size the
fix we replaced the grid of that layout's final database with candidate
grids and ran the sign-off's own drop script (its resistances and the
instance powers of the 16x16 workload) on each. These are estimates on
a grid that was not routed around, so only their differences were used.

=========================================================  ========  ========
Grid                                                       VSS       VDD
=========================================================  ========  ========
Release 1.1 (macro M5 straps at 2.7 um)                    2.07%     1.98%
M9 straps at twice the density                             2.06%     1.96%
Cell grid M7 at twice the density (5.4 um)                 1.71%     1.61%
Macro M5 straps at 1.35 um                                 1.84%     1.78%
Macro M5 straps at 1.35 um, 0.216 um wide                  1.79%     1.77%
Macro M5 straps at 1.35 um and two M7 pairs per macro      1.72%     1.66%
=========================================================  ========  ========

The last row keeps the extra metal over the macros, where the current
is, and leaves the M7 tracks of the rest of the core alone, so it went
into ``flow/pdn.tcl``. A full layout of the release 1.1 RTL with it
(commit ``ee54618``) then gave 1.50% on VSS and 1.42% on VDD in the
sign-off's IR check, with the worst point moved off the macros to a hold
buffer just east of the row at (229.8, 47.8) um. The route margin
report of that layout showed M6 over the macros at 88.9% at most with no
full edge, M7 over the macros at 55.6% at most and two M5 edges over the
macros at 100%.

Vt strategy
-----------

The repair stages used to allow SLVT from the clock tree on. They now
repair setup with RVT and LVT only, and swap the cells on the worst
paths of the endpoints still below the margin to SLVT in up to four
rounds before a last LVT repair (``flow/vt.tcl``). On the release 1.1
RTL at 833 ps the LVT repair alone reached +26.7 ps after the tree and
+18.4 ps at global route against margins of 20 and 10 ps, so no cell
went to SLVT, and the final netlist had 0% SLVT, 20.6% LVT and 79.4% RVT
(ECO +20.2 ps setup, +12.5 ps hold).

First trial of the release 1.2 RTL
----------------------------------

The RTL with the planned registers (product registers in each
interpolation lane with one coefficient copy per lane, the BDOF partial
register, and the port stages) was laid out at 833 ps with the new grid
and the LVT-first repair (commit ``6a10ee8``). Synthesis gave 66,408
cells and 12,564 flops, against 62,804 and 10,821 for the release 1.1
RTL at 833 ps. Placement with ideal clocks met with +12.3 ps. After the
tree the LVT repair alone reached +26.9 ps, and at global route +23.2 ps,
so again no cell went to SLVT.

==========================  ===========  ===========  =====  =====  ======
Stage, ``func``             SS setup     FF hold      RVT    LVT    SLVT
==========================  ===========  ===========  =====  =====  ======
placement (ideal clocks)    +12.3 ps     \-           71.3%  28.7%  0%
clock tree, repaired        +26.9 ps     +15.0 ps     72.9%  27.1%  0%
global route, repaired      +22.8 ps     +12.9 ps     70.0%  30.0%  0%
ECO, after Vt recovery      +29.8 ps     +12.5 ps     75.4%  24.6%  0%
==========================  ===========  ===========  =====  =====  ======

The per-unit table at global route, after its repair, at SS, is below
as the release 1.2 build wrote it (commit ``15e2206``, the same RTL with
the cell grid of the next section, whose slacks lie within 5 ps of the
trial's). It gives each unit's Vt shares beside its worst path
(``reports/groute_units.rpt``; flop names shortened)::

  unit            worst_ps endpoints failing  RVT%  LVT% SLVT%  worst path
  u_sad               18.5     1815       0   47.3  52.7   0.0  u_sad.sample1[103] -> u_sad.pair_sum[41]
  u_bilinear0         21.4     1053       0   50.1  49.9   0.0  u_win_read0.rd_data[70] -> u_bilinear0.horizontal[18]
  u_interp1           24.3     5388       0   74.6  25.4   0.0  u_interp1.coef_v[42] -> g_lane[1].u_lane.v_product3[21]
  u_interp0           24.4     5388       0   74.9  25.1   0.0  u_interp0.coef_v[50] -> g_lane[1].u_lane.v_product4[21]
  u_refine            26.2      399       0   36.1  63.9   0.0  u_refine.divisor_y[0] -> u_refine.remainder_y[8]
  u_bilinear1         26.5     1031       0   46.2  53.8   0.0  u_win_read1.rd_data[60] -> u_bilinear1.horizontal[18]
  u_out               26.5      892       0   81.9  18.1   0.0  mv_ready -> u_out.mv_data[6]
  u_bdof              29.8     4233       0   74.6  25.4   0.0  u_bdof.lane_ctx[4] -> u_bdof.partial[40]
  g_win_bank          45.8     2172       0   96.5   3.5   0.0  u_bilinear0.rd_req -> g_win_bank[0].u_bank0.raddr_q[4]
  top                 74.5      138       0   77.2  22.8   0.0  u_out.out_data[30] -> pred_data[30]
  u_win_read0         92.9      374       0   75.0  25.0   0.0  u_bilinear0.rd_req -> u_win_read0.first_bank_q1[1]
  u_seq              111.7      696       0   98.9   1.1   0.0  u_seq.rst_n_q -> u_seq.command[10]
  u_win_write0       126.3      326       0   98.3   1.7   0.0  win0_valid -> u_win_write0.port_ready_q
  (eight more units, each above +128 ps)

No unit failed and no cone needed SLVT. The worst paths left in the
interpolation lanes now start at the strip and coefficient registers and
end at the new product registers, and BDOF's ends at its new partial
register, so the planned cuts moved the limit as intended, and both units keep
three quarters of their cells at RVT. The port paths gained most: in the
trial the worst north input was at +132 ps and the worst south ready
path at +31.6 ps, against +20.9 ps and +22.9 ps for the release 1.1 RTL
at the same stage. The SAD tree, the bilinear units and the refinement,
which the plan did not touch, are now the closest to the margin and hold
half or more of their cells at LVT. They met with LVT alone and no cone
needed SLVT, so no further register was added, and the RTL is frozen
again at commit ``6a10ee8``.

SLVT on the failing cones
-------------------------

Since no stage needed SLVT, the cone step was exercised by a probe: the
clock tree database of this trial was repaired once more with a 120 ps
margin, as if the period were 713 ps. The LVT repair reached +100.0 ps,
and the step then swapped 3,217 cells on the worst paths of the
endpoints below the margin to SLVT (4.3% of the cells), which brought
setup to +120.1 ps. Its first attempt stopped on a path that starts at
a port, whose pin belongs to the top cell and has no instance; the step
now skips it (commit ``31ac1dc``).

Sign-off of the first trial and the rail stubs
----------------------------------------------

The whole sign-off of the first trial passed 27 checks and failed two,
record (the figures had moved with the release) and IR drop::

  FAIL  ir           0 of 2 items passed, 1026 s
          fail drop/VDD: 2.2319 % (at most 2), 15.6 mV at g_win_bank[0].u_bank1.wdata_q[1]$_DFF_P_ (230.337, 47.25)
          fail drop/VSS: 2.1304 % (at most 2), 14.9 mV at hold7390 (229.851, 47.52)

The worst points were no longer on the macros but on one row just east
of the macro row, and the drop there was local: 0.2 mW in a 10 x 10 um
window, with the cells 1 um further east 7 to 9 mV better. The row
starts at x = 229.61 um, beside the last macro's placement halo, and the
nearest VDD strap of the cell grid lies at x = 229.39 to 229.51 um, just
west of the row's end, so the row's M1 rails were fed only from the next
strap at 234.8 um. A ``BUFx12f`` clock leaf buffer 4 um along that stub
drew about 40 uA through roughly 280 ohm of 18 nm rail. The same check
on the database with its grid replaced gave:

=============================================  ========  ========
Grid (first trial's final database)            VSS       VDD
=============================================  ========  ========
as built                                       2.13%     2.23%
cell grid M7 at 5.4 um                         2.06%     2.18%
cell grid M5 at 2.7 um                         1.31%     1.09%
=============================================  ========  ========

The cell grid's M5 straps now stand at 2.7 um. The layout of the same
RTL with that grid (commit ``31ac1dc``) routed with no violation, met
with +25.0 ps setup and +12.0 ps hold at the ECO, and gave 1.09% on VDD
and 1.31% on VSS with the worst point back on a window bank
(``g_win_bank[2].u_bank0``), at 115.6 mW. Its route margin report shows
no full M6 edge over the macros (88.9% at most), M7 over the macros at
66.7% at most and no M5 edge over its capacity.

Power of the shape workloads
----------------------------

The power check was run on each shape workload of the first trial's
layout (``-D power_run=+test=workload_16x8`` and so on, at 832 ps):

==========  ===========
Workload    Power
==========  ===========
16x16       115.6 mW
16x8        114.0 mW
8x16        113.0 mW
8x8 CUs     112.3 mW
==========  ===========

All of them are estimates, and the eight macros take about 85 mW of
each (their Liberty energy on both clock edges, plus 4 mW each). The
16x16 workload draws the most, so power and IR drop stay signed off on
``+test=workload``, the default of ``power_run`` in the sign-off
configuration.

Speed grade checks
------------------

``design.json`` gives ``core_clk`` a ``target_ns`` of 0.833, so the
sign-off's constraint check requires the functional SDC at 833 ps
(review row T3). On a scratch copy of the project whose functional SDC
still said ``set core_period 1000``, run against the layout of the
release 1.1 RTL with the denser macro grid, ``signoff run --only sdc``
failed::

  FAIL  sdc          20 of 21 items passed, 1411 s
          fail target/core_clk: 1 ns (at most 0.833), the shortest period of any mode, against the design's target_ns

The testbench clocks the core at 832 ps (``period_ns`` in
``design.json``), so that its edges drift against ``cfg_clk`` (review row
T4). The ``cfg_reset`` run prints, for each of its three reset cases,
how many tenths of the core period its eight resets met:

===========  =====================================================
Period       Tenths met (two edges before, one edge before, after)
===========  =====================================================
1.0 ns       7, 6, 7
0.833 ns     1, 1, 1
0.832 ns     7, 5, 7
===========  =====================================================

At 833 ps the simulator's 1 ps resolution makes the period 834 ps, six
of which equal the bench's 5,004 ps ``cfg_clk``, and every reset meets
the same point of the core cycle. A case has eight resets, so it can
never meet all ten tenths. These were runs of the release 1.1 RTL's
bench build, which has the same testbench.

Floorplan check in CI
---------------------

The first ``make ci`` on a clean checkout of the release commit failed
the project's own floorplan check::

  FAIL utilization 59.2% is not within 2 points of 54%

That rule held the placed utilization at global placement to the
starting utilization of the specification, which sized the outline at
the first synthesis. The outline is fixed since the RTL freeze, and
release 1.2 adds about 1,700 flops inside it, so 54% no longer says
anything about the layout. The check now holds what is fixed, a core of
exactly 264 rows of 5,520 sites, and holds the utilization under the
placement density of 62% that global placement spreads cells to. It was
seen to refuse a core with its top row removed and one with half its
rows removed (118.3%), beside the two bad floorplans it already refused
(commits ``c722903`` and ``9a5631f``).

Beside release 1.1
------------------

==========================  ==================  ==================
Figure (sign-off)           release 1.1         release 1.2
==========================  ==================  ==================
Core period                 1,000 ps            833 ps
Setup, SS, ``func``         +34.9 ps            +29.9 ps
Hold, FF                    +10.4 ps            +12.0 ps
Synthesized cells           58,509              66,408
Placed cells                63,988              73,003
Placed utilization          56.2%               62.2%
Cell area                   9,625 um2           10,902 um2
Wire length                 375,320 um          394,319 um
Vt, SLVT / LVT / RVT        2.4 / 9.4 / 88.2%   0 / 18.3 / 81.7%
IR drop, VDD / VSS          1.77 / 1.86%        1.09 / 1.31%
Worst IR point              window banks        ``g_win_bank[2].u_bank0``
Power, 16x16 workload       98.9 mW             115.6 mW
M6 over the macros, full    1 edge              none
M6, one free track          1,168 edges         910 edges
==========================  ==================  ==================

Power and IR drop are estimates, since the SRAM abstract has a typical
view only.

Release build and sign-off
--------------------------

The record run (``signoff run --record`` on the layout of commit
``15e2206``, 8 threads) passed every check and wrote
``runs/signoff.csv``, which commit ``bbb156b`` holds. ``make signoff`` on
a clean checkout of ``bbb156b`` beside the lock, 8 threads, took 26
minutes from synthesis and ended::

  PASS  ir           2 of 2 items passed
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its DEF is the record run's file byte for byte, so its figures are the
record run's. The project's own checks passed in the same run: scan
shift through the eight chains (400 bits each), the four-state check on
the RTL, the synthesized netlist and the final netlist, the Vt shares,
the timing reports and the model check, which refused both of its bad
views. The same build with ``--release``, which allows no open item,
took 20 minutes::

  signoff run signoff/weaver_dmvr.toml --release -j 8 --out build/signoff/release
  PASS  mutants      2 of 2 items passed, 1181 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off netlist of that build still held the 219,138 fill cells,
as every build since release 1.0 had, because the views stage's cell
filter named them by a Liberty that they do not have. Commit
``e6e1a9f`` removes them from the views session before the netlist is
written. ``make signoff`` on a clean checkout of ``e6e1a9f`` beside the
lock, 8 threads, took 30 minutes and ended::

  SCAN SHIFT PASS: 8 chains, 400 bits checked on each
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its DEF is again the record run's file, and its netlist holds no fill
cell (14.1 MB against 22.7 MB). The same build with ``--release``::

  signoff run signoff/weaver_dmvr.toml --release -j 8 --out build/signoff/release
  PASS  mutants      2 of 2 items passed, 1122 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``e6e1a9f`` is the release commit.

The IR drop check read::

  PASS  drop/VDD: 1.0869 % (at most 2), 7.61 mV at g_win_bank[2].u_bank0.u_macro (106.672, 56.784)
  PASS  drop/VSS: 1.3094 % (at most 2), 9.17 mV at g_win_bank[2].u_bank0.u_macro (106.672, 56.4)

Release 1.1 still builds: ``make signoff`` on a clean checkout of
``3ea73cb`` beside the release 1.2 lock gave ``SIGNOFF PASS`` with 29
checks passed, since its testbench is the locked one. The same run on a
clean checkout of release 1.0 (``1603bf7``) failed the lock alone::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 4 of 7 locked files are missing or changed: tb/README.rst, tb/cells.v, tb/weaver_dmvr_tb.sv, tb/xcheck/xcheck_tb.sv
  SIGNOFF FAIL weaver_dmvr (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

The shape workloads' power was compared on the first trial's layout,
not on the release layout, whose cell grid differs. The grid candidates
were judged with the sign-off's drop script on a grid replaced after
routing, which ignores the signal wires that the new straps would cross,
so only their ranking was used. No ECO was needed, so the ECO stage made
no repair round in the release build. Hold at FF is the closest figure
to its bar (+12.0 ps against 0), as in release 1.1.

``make ci`` ran on clean checkouts of ``bbb156b``, where it failed the
floorplan check as above, and of ``9a5631f``, where it passed in 20
minutes beside the release run. Its ``make bench-lanes3`` gave 263.0,
167.8, 147.0 and 76.0 cycles for the four shapes at LANES = 3.
