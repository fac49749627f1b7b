Whole sign-off of commits cf5444f and 93570da
=============================================

``make signoff`` ran on a clean checkout of commit ``cf5444f`` with an
empty build folder, 8 threads, on 2026-12-20. It rebuilt the block from
the RTL (synthesis 1 min, floorplan to GDS and views about 4 min), wrote
the hand-off views and reports, ran the scan shift and four-state checks
and then the whole sign-off. That checkout did not lie beside the locked
limits, so the lock check was not applicable and the record check failed
for want of ``runs/signoff.csv``. The same build was then signed off
again, with ``--record``, from a checkout of the same commit beside the
locked limits. Both runs gave the same figures. The second one ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 49 s
  PASS  crossings    6 of 6 items passed, 188 s
  PASS  equiv        6 of 6 items passed, 236 s
  PASS  lvs          7 of 7 items passed, 263 s
  PASS  slack        36 of 36 items passed, 323 s
  PASS  bench        14 of 14 items passed, 328 s
  PASS  routing      6 of 6 items passed, 580 s
  PASS  power        4 of 4 items passed, 754 s
  PASS  clocks       16 of 16 items passed, 761 s
  PASS  gatesim      20 of 20 items passed, 802 s
  PASS  ir           2 of 2 items passed, 804 s
  PASS  drc          3 of 3 items passed, 804 s
  PASS  rtl          7 of 7 items passed, 876 s
  PASS  mutants      2 of 2 items passed, 899 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS weaver_dmvr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines left out above (design, grid, size, structure, macros,
electrical, parasitics, corners, coverage, constrained, exceptions, sdc,
goals) passed too. ``runs/signoff.csv`` holds the recorded figures.

Release run of commit 93570da
-----------------------------

The commits after ``cf5444f`` change documents and one variable name in
the clock tree script, so ``make signoff`` was run again on a clean
checkout of commit ``93570da`` beside the locked limits, 8 threads, with
an empty build folder. The whole flow took 4 minutes and the sign-off
15.5. It ended in ``SIGNOFF PASS`` with 29 checks passed, the record
check among them, and every figure equal to the one of ``cf5444f``. The
same build was then signed off with ``--release``, which allows no open
item::

  PASS  ir           2 of 2 items passed, 825 s
  PASS  mutants      2 of 2 items passed, 917 s
  PASS  rtl          7 of 7 items passed, 1006 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst static drop of each rail lies on a window bank's supply pins in
the macro row, which is where the grid was sized for about 10 mW a
macro::

  drop/VDD  1.7717 % (at most 2), 12.4 mV at g_win_bank[1].u_bank0.u_macro (97.87, 56.784)
  drop/VSS  1.8589 % (at most 2), 13 mV at g_win_bank[2].u_bank0.u_macro (106.672, 56.4)

Figures
-------

================================  ====================================
Figure                            Value
================================  ====================================
Setup slack, worst mode/corner    +38.6 ps (``func``, SS)
Hold slack, worst                 +11.3 ps (FF), +34.8 ps at SS
Clock latency, skew               254 ps, 28 ps
Port skew                         13 ps
Die, core                         302.4 x 75.6 um, 298.08 x 71.28 um
Placed cells, cell area           64,606, 9,607 um2
Utilization                       56.1% (cells, taps and macros)
Wire length                       360,052 um, 618,196 vias
Power, workload                   98.3 mW, of which 76.2 mW macros
IR drop                           1.86% (13.0 mV)
Throughput                        308 cycles a subblock
Coverage                          99.6% lines, 99.3% branches
Mutants                           29 of 30, 19 of 20 in control
================================  ====================================

Power and IR drop rest on the SRAM abstract, whose Liberty power is
charged on both clock pins and to which the limits add 4 mW a macro, so
both are estimates. Paths through the macros use their typical view with
a 10% derate and are estimates too.

What the run left out
---------------------

The report's notes say what each check did not cover:

* The DRC deck ran on 50 of the die's 248 windows of 10 um. 33,510
  markers of 14 rules that stock blocks also break were not judged.
* LVS traced the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  deck, so no device was extracted, and the SRAMs are black boxes.
* The equivalence with the RTL rests on random simulation for 1,599 of
  33,245 compare points, mostly in the BDOF datapath.
* Equivalence compares with ``scan_en`` held at 0, and crossings were
  searched in ``func`` only.
* Power comes from a run without cell delays, so glitch power is left
  out.
* Mutants 28 and 102 survive (see ``runs/mutants_coverage.rst``).

Release 1.0: commit dcba245
---------------------------

The locked limits now hold the outline fixed at RTL freeze, as goals on
the die's area, width and height. The commits after ``93570da`` add those
goals, keep the dont-use list in one file, add assertions to the RTL,
directed configuration resets and an acknowledge assertion to the
testbench, the four-state check on the final netlist, and the hand-off
timing reports, the model check and the routing margin report. The
synthesized netlist and the DEF of every stage are byte for byte those of
``93570da``.

``make signoff`` ran on a clean checkout of commit ``dcba245`` beside the
locked limits, 8 threads, with an empty build folder, on 2026-12-20. It
took 25.5 minutes: the flow to GDS and the views about 4, the reports,
model check, scan shift and four-state checks about 6, and the sign-off
15. The same build was then signed off with ``--release`` in 16.7
minutes. Both gave ``SIGNOFF PASS`` with every figure equal to the run
above, and the goals check held the three outline goals::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  bench_cycles_per_subblock pass 308 (at most 512)
  die_area_um2/min pass 22861 (at least 22861)
  die_area_um2/max pass 22861 (at most 22862)
  die_width_um/min pass 302.4 (at least 302.39)
  die_width_um/max pass 302.4 (at most 302.41)
  die_height_um/min pass 75.6 (at least 75.59)
  die_height_um/max pass 75.6 (at most 75.61)

Coverage reads 1553 of 1559 lines (99.6%) and 636 of 640 branches
(99.4%), with the assertions added to the RTL. The mutants are those of
the earlier runs, 29 of 30 and 19 of 20, with survivors 28 and 102. The
project's own checks in the same ``make signoff`` passed::

  PASS: SLVT at most 35%, RVT at least 30%
  PASS: every port group and least period within 5.0 ps of the flat run
  PASS: every port group and least period within 5.0 ps of the flat run
  XCHECK PASS: outputs known after reset, 3 subblocks of traffic, 192 pred and 3 mv beats matched

with the scan shift through all eight chains, the four-state check on the
RTL, the synthesized and the final netlist, the timing reports of both
modes at SS and FF, and the routing margin report, whose figures equal
those of ``93570da`` in `route_margin <route_margin.rst>`_. The model
check's two bad views and the timing report's bad SDC were refused as
intended (``FAIL: north inputs setup differs by -50.13 ps``, ``FAIL:
core_clk least period differs by +431.73 ps``).

The tagged commit
~~~~~~~~~~~~~~~~~

Commit ``1603bf7``, which adds only documents to ``dcba245``, was built
and signed off in the same way on 2026-12-20 and tagged ``v1.0``.
``make signoff`` took 31.4 minutes (the machine was running CI beside it)
and ended in ``SIGNOFF PASS`` with 29 checks passed. The ``--release`` run
on the same build took 16.3 minutes::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 91 figures of the report equal those of ``dcba245`` except the RTL
simulation time.

Release 1.0 built again
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is identified by its commit, ``1603bf7``, because the
repository carries no tags. On 2026-12-20, before the release 1.1 work,
``make signoff`` ran on a clean checkout of ``1603bf7`` beside the locked
limits, with 4 threads for the sign-off, and took 24.5 minutes. It ended::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 91 figures of its report include setup +38.6 ps at SS, hold +11.3 ps
at FF, 64,606 placed cells, 98.3 mW (estimate), 308 cycles a subblock,
99.6% of lines and 99.4% of branches, the same as the release runs above.
No ``--release`` run was made on that build.
