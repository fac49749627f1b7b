Releases
========

Each row names the commit that a release is built from. ``make signoff``
on a clean checkout of that commit, beside the locked limits, rebuilds
the block from the RTL to GDS, writes every hand-off view and report,
runs the project's own checks and the whole sign-off, and the same build
is then signed off with ``--release``, which allows no open item.

=======  =================================  ===========================================  ==========================================
Release  Commit                             Sign-off run                                 What changed
=======  =================================  ===========================================  ==========================================
1.0      ``1603bf7``, with the RTL, flow    ``make signoff`` and ``--release`` on clean  first release: CUs with both sides 16 to
         and sign-off configuration of      checkouts of ``dcba245`` and ``1603bf7``,    128, in 16x16 subblocks
         ``dcba245``                        both ``SIGNOFF PASS``; ``1603bf7`` built
                                            again on 2026-12-20 with the same figures
                                            (`signoff_release
                                            <signoff_release.rst>`_); beside the
                                            release 1.2 lock it fails only the lock's
                                            comparison of ``tb/``
1.1      ``3ea73cb``, with the RTL and      ``make signoff`` and ``--release`` on a      CUs with a side of 8 (16x8 and 8x16
         flow of ``8ad7a97``                clean checkout of ``3ea73cb``, both          subblocks, 8x8 CUs), command bits 87
                                            ``SIGNOFF PASS`` (`release_1_1               and 88, window shape flags, ID revision
                                            <release_1_1.rst>`_); ``3ea73cb``            2, reset bypass built from cells, ECO
                                            built again beside the release 1.2 lock      layer adjustments set from the routing
                                            on 2026-12-20, ``SIGNOFF PASS``              stage's
1.2      ``e6e1a9f``, with the RTL of       ``make signoff`` and ``--release`` on a      1.2 GHz speed grade (833 ps): product
         ``6a10ee8``                        clean checkout of ``e6e1a9f``, both          registers in the interpolation lanes,
                                            ``SIGNOFF PASS`` (`release_1_2               BDOF partial-sum register, registered
                                            <release_1_2.rst>`_)                         north inputs, pred output queue; grid
                                                                                         reinforced over the macros and M5
                                                                                         straps at 2.7 um; LVT-first Vt
                                                                                         strategy; hand-off SDC with drivers,
                                                                                         netlist without fill cells
1.3      ``5103639``, with the RTL of       ``make signoff`` and ``--release`` on a      power recovery at the 1.2 GHz grade:
         ``56a3e52``                        clean checkout of ``5103639``, both          gates on the macro port clocks, the
                                            ``SIGNOFF PASS`` (`release_1_3               wrappers' pin and read data registers
                                            <release_1_3.rst>`_)                         and rarely loaded register groups;
                                                                                         bank-selective window reads; port
                                                                                         gates hung on the wrappers' tree;
                                                                                         90 mW power goal
=======  =================================  ===========================================  ==========================================

Builds beside the release 1.2 lock
----------------------------------

Release 1.2 changes only time at the ports and registers. Its testbench
is the release 1.1 testbench byte for byte, and every run of it passes
at LANES = 2 and 3. A build of release 1.0 (``1603bf7``) beside the
release 1.2 lock fails only the lock's comparison of ``tb/``: its
testbench is the release 1.0 one (``tb/README.rst``, ``tb/cells.v``,
``tb/weaver_dmvr_tb.sv`` and ``tb/xcheck/xcheck_tb.sv`` differ), and the
other 28 checks pass (``make signoff`` on a clean checkout, 2026-12-20).
The release 1.1 commit still builds and signs off beside the same lock,
since its testbench is the locked one.

Release 1.0 runs on the later testbench
---------------------------------------

The ten testbench runs of release 1.0 read the same case files in
release 1.1 and 1.2 (all 49 files are byte for byte the same) and make
the same checks, generalised for the subblock shapes, with the ID value
0x574D0002 as the only changed expectation. All ten pass, and the FIGURE
line, SUBBLOCKS, EARLY_EXITS and the block's BUSY_CYCLES are the same
as in release 1.0. The random stall streams are the same at every cycle.
What moved is the order in which the simulator runs the bench's
processes on a clock edge, which the release 1.1 restructuring of the
bench changed. The bench's own busy count starts one cycle earlier in
every busy stretch (+1 in nine runs and +2 in ``regs``), and the south
sinks' waits for the other link start and end one cycle later, which
moves STALL_CYCLES in ``random`` (26,442 to 26,345) and ``cfg_reset``
(12,972 to 12,861). The block's own STALL_CYCLES matches the bench in
every run. Builds that swap the two benches and the two RTL versions
show that these differences come from the bench, none from the RTL. This
comparison was run at 1.0 ns with seed 1 and LANES = 2 only.
``misframe`` prints one more line, the expected error.

Release 1.2 figures
-------------------

The release 1.2 figures of the README come from the release 1.2 record
run, on the layout of ``15e2206``, which ``e6e1a9f`` rebuilds byte for
byte. Between the record and the release commit only the floorplan check
that CI runs (`release_1_2 <release_1_2.rst>`_), a comment in
``flow/pdn.tcl`` and the fill cells of the hand-off netlist changed.
The commits after ``e6e1a9f`` add documents only. Figures that rest on
the SRAM abstract, which has a typical view only, are estimates.

Release 1.1, at 1.0 GHz, gave +34.9 ps setup, +10.4 ps hold, 63,988
placed cells (56.2%), SLVT 2.4% and RVT 88.2%, 1.77% VDD and 1.86% VSS
and 98.9 mW, with 308, 196.8, 168.0 and 79.0 cycles at LANES = 2 (its
record run, `release_1_1 <release_1_1.rst>`_). The two added cycles of
each shape are the product registers of the interpolation lanes. Release
1.2 draws more power because every clock edge of the macros and the
registers costs the same energy at a shorter period. It has less RVT
than release 1.1 (81.7% against 88.2%), since the shorter period needs
more LVT, and no SLVT, since repair with LVT alone closed every cone and
SLVT is kept to the cones that it cannot close.

Only the 16x16 throughput is a goal of the locked limits. The other three
are the specification's targets, which the testbench checks in its
workload runs of each shape and fails above the target. The LANES = 3
figures come from ``make bench-lanes3`` at the bench's 832 ps period in
``make ci`` on a clean checkout of ``bbb156b``, and the others from the
sign-off.

Release 1.2 sign-off
--------------------

Release 1.2 is signed off at 833 ps. Every check of the sign-off passed
or did not apply: lock, design, bench, coverage, mutants, gate-level
simulation, size, equivalence with the synthesized netlist and with the
RTL, structure, crossings, placement, macros, grid, routing, power, IR
drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC (which
holds the functional SDC to the 0.833 ns target of ``design.json``),
constraints, exceptions, record and goals, the outline goals among them.
Antenna rules, frozen views, hardened levels and planted faults do not
apply to this block. The project's own checks passed in the same run:
the scan shift through all eight chains, the four-state reset check on
the RTL, the synthesized netlist and the final netlist, the Vt shares,
the timing reports and the check of the Liberty models against the flat
timing (`release_1_2 <release_1_2.rst>`_).
``signoff/pending`` is empty and the project keeps no ``tb/pending``.

What release 1.2 changed
------------------------

The RTL was opened for release 1.2 for registers only: product registers
in every interpolation lane with one copy of the coefficients per lane,
a partial-sum register in BDOF, input registers on the window streams
and the command, an output register with a two-entry queue on the pred
link and a rebuilt vector queue (`microarchitecture
<../doc/microarchitecture.rst>`_). Nothing seen at the ports or registers
changed except time, and the testbench of release 1.1 passes byte for
byte unchanged. The RTL is frozen again at commit ``6a10ee8``. The first
layout at 833 ps closed every unit with LVT, so no further register was
needed (`release_1_2 <release_1_2.rst>`_).

The outline is fixed at 302.4 x 75.6 um (22,861.44 um2 die, 298.08 x
71.28 um core), set in the Makefile as 264 rows by 5,520 sites, and the
locked limits hold it as goals on the die's area, width and height. The
floorplan and clock structure of release 1.0 were kept. The flow changed
in three places for release 1.2:

* The grid has M5 straps at a 1.35 um pitch and two M7 pairs over each
  macro, and the cell grid's M5 straps stand at 2.7 um instead of 5.4 um.
  The release 1.1 grid dropped 2.07% on VSS at the macros at 1.2 GHz, and
  rows that start beside a macro were fed from one end only.
* Setup repair uses LVT first at every stage after the clock tree, and
  SLVT only on the cones of endpoints that LVT repair leaves below its
  margin, followed by Vt recovery. Every stage reports its Vt shares, and
  global route writes a per-unit slack table with the Vt shares of each
  unit (``flow/vt.tcl``, ``flow/unit_table.tcl``).
* The hand-off functional SDC carries the drivers and loads of the
  specification, and the route margin report counts M5 as the router
  does (`route_margin <route_margin.rst>`_). The hand-off netlist now
  leaves out the fill cells, as it was meant to since release 1.0: its
  cell filter named them by a Liberty that they do not have, and all
  219,138 stayed in.

Every flop resets synchronously except the registers that the
specification lists (section Resets): the macro wrappers' enable,
address, data and read-data registers, the window read data, the register
port's request fields and core side, the registered reset copies and the
synchronizer stages. Each is read only under a qualifier that resets. The
four-state check shows this on the RTL, the synthesized netlist and the
final netlist (`scan_and_xcheck <scan_and_xcheck.rst>`_).

The register port's early stale acknowledge of release 1.0 development
came from the first bridge (commit ``02f9f21``) and was removed by commit
``729c700`` (`register_port <register_port.rst>`_, review row L4).
``+test=cfg_reset`` places configuration resets around the core's
acknowledge, and every run asserts that ``cfg_ack`` rises only while
``cfg_req`` is high and once for each request.

Open items of release 1.2
-------------------------

None of these fails a check.

* The block is 52% over the planned cell count (73,003 placed against
  about 48,000), mostly in BDOF, the interpolation lanes and the border
  registers, and release 1.2's registers added about 1,700 flops. The cell
  ceiling of the limits is 96,000. See `lanes <lanes.rst>`_.
* The arithmetic follows the H.266 processes as public decoder sources
  implement them. The text of the standard itself was not available, so
  the reference model was cross-checked against a second implementation
  written apart from it, not against the standard. This holds for the
  per-shape rules of release 1.1 as well.
* The SRAM abstract has a typical view only. Timing into and out of the
  macros uses it with a 10% derate, and power and IR drop count each
  macro at its Liberty power plus 4 mW. These figures are estimates, and
  the integration notes list the runs to repeat with the memory
  compiler's views. The four shape workloads were compared on a trial
  layout of the same RTL with the older cell grid (16x16 115.6 mW, 16x8
  114.0, 8x16 113.0, 8x8 CUs 112.3), and IR drop is signed off on the
  highest, the 16x16 workload.
* Five mutants survive (`mutants_coverage <mutants_coverage.rst>`_,
  section Survivors of release 1.2). Mutant 0, new in release 1.2, sets
  the reset value of the pred queue's ``queue_older`` to 1. The flag is
  read only while both queue entries are taken, and the second of the
  two beats that fill them writes it first, so no run of the locked
  testbench reads the reset value. Mutant 26 (27 in release 1.1)
  inverts a strip position compare that only a position no input
  reaches would use, and mutant 101 reloads list 1's shape registers in
  every cycle from inputs that hold while they are used. These three
  rest on reading the RTL and on hand-applied copies, not on a proof,
  and the sign-off's proof did not clear them. The locked testbench
  could not gain a test. Mutants 104 and 10 hold a clock gate open
  (list 0 interpolation) or remove list 1's last-row flag of the
  search, which only the RTL's clock gate and lockstep assertions see.
  The sign-off's mutant runs simulate the design without its
  assertions, so they stay survivors.
* At the last global route no M6 edge over the macros is full, and 910
  edges there have one free track left (release 1.1: one full edge and
  1,168). The grid of release 1.2 added M5 and M7 straps over the macro
  row, where M7 now reaches 66.7% at most (`route_margin
  <route_margin.rst>`_).
* The Liberty models are checked against the flat timing at the worst
  port of each group, in ``func`` at SS and FF, with the layout tool's
  own extraction. Both models give 0.70 V and 25 C as nominal conditions,
  so the chip picks them by name (`timing_models <timing_models.rst>`_).
* A requester that holds ``cfg_req`` through a configuration reset is not
  simulated. The interface requires it to drop the request with the
  reset, and by reading the bridge such an access would be served twice.
* The scan check simulates shift only, at zero delay. Capture cycles and
  test patterns are not simulated. The sign-off DRC reads a sample of 50
  of the 248 windows of 10 um.
* The testbench's narrow reset run places its two resets in the same two
  windows for every seed tried, and the shape error case holds no
  misframed window, so a framing error and a shape error together are
  not simulated (`tb/README.rst <../tb/README.rst>`_). The testbench is
  locked for release 1.2, so these gaps stay.
* The ``cfg_reset`` run meets 7, 5 and 7 of the ten tenths of the core
  period with its three reset cases at the 832 ps bench period (1 of 10
  at 833 ps, which locks the two clocks in phase). With eight resets a
  case it cannot meet all ten.
* The comparison of the release 1.0 and 1.1 benches was run at 1.0 ns,
  seed 1 and LANES = 2 only.
