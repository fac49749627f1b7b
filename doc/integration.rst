Integration
===========

``weaver_dmvr`` is handed over as a hard block of 302.4 x 75.6 um, one
for each of the four decoding pipes. It sits between the reference cache
on its north edge and reconstruction on its south edge, and takes its
clocks, resets, register port and scan chains on the west edge. The
east edge has no pins. Inside, the eight ``fakeregfile_128x64`` SRAMs
stand in one row along the north edge and the standard cells fill the
rest of the core. The block is the 1.2 GHz speed grade. It runs
``core_clk`` at 833 ps, closed at SS (0.63 V, 100 C), and ``cfg_clk`` at
200 MHz, and the two clocks are asynchronous. Its function is that of
release 1.1, which takes every bi-predicted luma CU whose sides are both
8 or more. Release 1.1, at commit ``3ea73cb``, is the 1.0 GHz bin and
still builds from its own checkout.

Release 1.3 is the power release of the 1.2 GHz grade. It keeps the
ports, the function and the cycle behaviour of release 1.2 and adds
clock gates at the macro clock pins, on the wrapper registers and on the
register groups that load rarely (see `Clock gates at the macro clock
pins`_ and `Power`_). The chip sees the lower power, a later clock
insertion delay and pins that moved within their edge regions (see
`Moving from release 1.2`_). Release 1.4 adds a counter freeze bit as
an ECO on the release 1.3 layout, and its changes are listed in `Release
1.4`_. Unless that section says otherwise, the figures of these notes
hold for release 1.4 as well.

Every figure in these notes comes from the release 1.3 build unless it
is marked as release 1.2's. That is the layout of the RTL and flow of
commit ``5103639``, and the record sign-off run on it, which ended in
``SIGNOFF PASS`` (28 checks passed, six not applicable). The hand-off
views and reports come from ``make signoff`` on a clean checkout of the
same commit. Its ``final.def`` is the same file as that of the record
run, so the clean build and the record run describe one layout. Its own
sign-off also ended in ``SIGNOFF PASS`` (29 checks passed, five not
applicable), and its record check found every figure that the record
run wrote within tolerance, so no figure of the two differs. The
power of each shape workload and of the idle window comes from power
runs of the sign-off on that layout, one for each workload. Each section
names its source. Figures that rest on the SRAM abstract, which has a
typical view only, are marked as estimates.

The release 1.2 figures given beside them come from the release 1.2
build, the layout of commit ``15e2206``, and its record sign-off run.
The release 1.2 power by kind, by shape and in idle comes from the power
runs on the same layout rebuilt from commit ``e6e1a9f`` (record "Release
1.3 power recovery", section Power of release 1.2 by unit and kind).

Build figures
-------------

The table compares the release 1.3 build with the release 1.2 build.
The timing, size, power and IR figures come from the record sign-off
run of each build, the idle power from the idle power runs, and the Vt
shares and clock gates from ``vt_share.rpt`` and ``clock_final.rpt`` of
each build's hand-off reports.

===============================  ====================  ====================
Figure                           Release 1.2           Release 1.3
===============================  ====================  ====================
``core_clk`` period              833 ps                833 ps
Worst setup, ``func`` at SS      +29.9 ps              +26.0 ps
Worst hold, FF                   +12.0 ps              +11.1 ps
Cells after synthesis            66,408                66,246
Flops                            12,564                12,586
Clock gates (ICG)                8                     67
Placed cells                     73,003                75,196
Placed utilization               62.2%                 63.1%
Wire length                      394,320 um            398,367 um
Power, 16x16 workload            115.6 mW (estimate)   80.1 mW (estimate)
Power, idle                      94.9 mW (estimate)    39.4 mW (estimate)
IR drop, VDD and VSS             1.09% and 1.31%       0.89% and 0.85%
SLVT, LVT and RVT                0.0%, 18.3%, 81.7%    0.0%, 17.8%, 82.2%
===============================  ====================  ====================

The worst setup path of release 1.3 at SS is a boundary path, from
``pred_ready`` to ``u_out.queue_valid[0]`` (see `Port budgets and
slack`_). The worst hold path at FF runs from ``u_interp0.word_pipe[2]``
into the scan input of ``u_bilinear1.previous_row[108]``. Power and IR
drop are estimates in both releases. Placed utilization counts cells,
taps and macros over the core (``utilization_final.rpt`` gives 13,398
of 21,247 um2). The cell area grows from 10,902 to 11,089 um2 in the
same outline.

The Vt shares are counted over the 75,196 cells of the final netlist,
leaving out taps, fill, decap and the macros. They are 0 SLVT, 13,392
LVT and 61,804 RVT cells. Setup repair uses LVT first at every stage,
and no cone was left failing, so no cell went to SLVT (the Vt recovery
report shows none before recovery either). The recovery
after routing then moved cells back to RVT where slack allowed. The
specification allows at most 35% SLVT and asks for at least 30% RVT.

Hand-off views
--------------

``make views``, which ``make signoff`` runs, writes the views into
``build/weaver_dmvr/views/``.

============================  =================================  ======================  =================================
View                          File                               Corner                  Constraints
============================  =================================  ======================  =================================
Layout, SRAMs as black boxes  ``weaver_dmvr.gds``                none                    none
Abstract                      ``weaver_dmvr.lef``                none                    none
Final netlist                 ``weaver_dmvr.v``                  none                    ``weaver_dmvr_func.sdc``
Parasitics                    ``weaver_dmvr.spef``               SS and FF (one RC set)  ``weaver_dmvr_func.sdc``
Timing model, slow            ``weaver_dmvr_ss.lib``             SS, alone in session    ``weaver_dmvr_func_undriven.sdc``
Timing model, fast            ``weaver_dmvr_ff.lib``             FF, alone in session    ``weaver_dmvr_func_undriven.sdc``
Functional SDC                ``weaver_dmvr_func.sdc``           written at SS           none
SDC of the timing models      ``weaver_dmvr_func_undriven.sdc``  written at SS and FF    none
============================  =================================  ======================  =================================

Each Liberty model is written in a session with only its own corner
loaded, because a model written with both corners loaded takes the slow
clock-to-output at the fast corner. Both are timed from the functional
constraints with the ``set_driving_cell`` lines left out
(``weaver_dmvr_func_undriven.sdc``). A timing model counts the driving
cell of the clock port into every arc, and the chip would count it a
second time. The models carry the clock insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock
pin. Note that both models give 0.70 V and 25 C as their nominal
conditions whatever their corner, so the chip must pick them by name.

The two SDC files hold the same clocks, exceptions, derates and port
budgets. They differ only in the drivers, and each is meant for its own
views.

=================================  ====================================  ==========================================
File                               Use with                              Drivers and loads
=================================  ====================================  ==========================================
``weaver_dmvr_func.sdc``           final netlist and SPEF                ``BUFx4_ASAP7_75t_R`` on every input,
                                                                         5 fF on every output
``weaver_dmvr_func_undriven.sdc``  none (what the Liberty models were    5 fF on every output, no driving cell
                                   written from)
=================================  ====================================  ==========================================

``weaver_dmvr_func.sdc`` is the functional constraint set as the layout
was timed, with the drivers and loads of the specification. It is written
in the SS session after the Liberty model, once the driving cells are back
in force, and the session stops if an input has no driving cell or an
output no load in it. Use it to time the final netlist with the SPEF as
a block on its own, under the conditions of the hand-off timing reports.
A flat chip run times the netlist and SPEF under the chip's own SDC. The
block's ports are inner nets there, and the chip's cells and wires take
the place of the driving cells, loads and port budgets.

With the Liberty models the chip reads neither file. It times the models
under its own SDC, and its real driver of each clock pin is counted once,
because the models were written from ``weaver_dmvr_func_undriven.sdc``.
Do not put the block's ``set_driving_cell`` lines on the model's pins.
The undriven file is handed over so that the chip team can see what the
models were characterized under.

The ``weaver_dmvr_func.sdc`` of release 1.3 carries 293
``set_driving_cell`` lines (one for each input bit, clocks included) and
142 loads (one for each output bit), as in release 1.2. The functional
SDC of the release 1.1 build has none.

Each port budget in the functional SDC refers to one named register, the
one whose clock arrival lay nearest the mean at SS (see `Clocks`_). The
SPEF was extracted in the SS session, and because one set of RC rules
serves both corners it serves FF too.

The final netlist leaves out the 212,784 fill cells of the layout. Up to
the release 1.2 record build it held them, because the cell filter of the
netlist writer named them by a Liberty that they do not have. Fill cells
have no pins, so no connection changed. The netlist holds the 2,126 tap
cells, which have no Liberty either, so a tool that reads the netlist
needs an empty model of ``TAPCELL_ASAP7_75t_R``.

The GDS holds each SRAM as an empty cell named ``fakeregfile_128x64``.
The chip's GDS merge must put the memory's own layout in its place.

``make views`` also writes the hand-off reports into
``build/weaver_dmvr/views/reports/``: a timing report for each mode at SS
and at FF (``timing_func_ss.rpt`` and so on), each timed in a session of
its own on the final database with extracted wires, and the Vt shares of
the final netlist (``vt_share.rpt``). ``make model-check`` adds the model
check of each corner (``model_check_ss.rpt``, ``model_check_ff.rpt``).
``make signoff`` writes all of them, and the flow and sign-off reports
below.

==========================================  ===============================================================================
Report                                      Path
==========================================  ===============================================================================
Timing reports, each mode at SS and FF      ``build/weaver_dmvr/views/reports/timing_func_ss.rpt``, ``timing_func_ff.rpt``,
                                            ``timing_shift_ss.rpt``, ``timing_shift_ff.rpt``
Vt shares of the final netlist              ``build/weaver_dmvr/views/reports/vt_share.rpt``
Liberty models against flat timing          ``build/weaver_dmvr/views/reports/model_check_ss.rpt``, ``model_check_ff.rpt``
Clock insertion delay and skew              ``build/weaver_dmvr/reports/clock_final.rpt``
Utilization                                 ``build/weaver_dmvr/reports/utilization_final.rpt``
M6 usage over the macro row                 ``build/weaver_dmvr/reports/route_margin.rpt``
Sign-off report                             ``build/signoff/weaver_dmvr/report.json``
==========================================  ===============================================================================

The model check loads each Liberty model in a top with one instance of
the block, under the functional SDC, and compares the worst slack of every
port group and the least period of each clock with the flat timing of the
routed block at the same corner. It must agree within 5 ps. The model
check of the release 1.3 build agreed within 0.54 ps at SS (the north
and south outputs' setup) and 0.39 ps at FF (the south outputs' setup),
and the least register-to-register period within 0.04 ps (807.97 ps for
``core_clk`` at SS, exactly as flat). Release 1.2 agreed within 0.81 ps
and 0.90 ps. To get there the top gives the block's clock pins a latency
of the chip's own arrival at the pin less the arrival at the register
that the budgets count from (-311.3 ps to -260.4 ps for ``core_clk`` at
SS, early to late). This is what a chip clock tree does when it
balances the block's insertion delay, as described in `Clocks`_. Without
it every port group is off by about the insertion delay. The output
slacks of a model are lower than the flat ones by the clock reconvergence
credit of the flat run, which is on the safe side. On the release 1.3
build that credit is at most 20.4 ps at SS (north outputs, setup and
hold) and 20.0 ps at FF (south outputs, setup), against 17.8 ps and
10.9 ps in release 1.2. The reset pins are not
compared, because their bound ignores clock latency and the models
cannot. The record "Timing models against the flat layout" in ``runs/``
explains the method, with the tables of release 1.0.

Pins and blockages
------------------

The LEF has 435 signal pins and two supply pins. Every signal pin is a
small rectangle that touches the die edge (0.024 x 0.084 um on M5,
0.084 x 0.024 um on M4), and neighbouring pins stand at a pitch of at
least 0.096 um. Positions are in um from the lower left corner of the die.

=====  =====  ====  ========================  ====================================
Edge   Layer  Pins  Ports                     Position
=====  =====  ====  ========================  ====================================
North  M5     66    ``win0_*``                x 74.988 to 110.796
North  M5     98    ``cmd_*``                 x 131.628 to 170.796
North  M5     66    ``win1_*``                x 191.532 to 227.340
South  M5     4     ``pred_data[63:60]``      x 132.300 to 133.068
South  M5     34    ``mv_*``                  x 140.460 to 150.252
South  M5     62    other ``pred_*``          x 164.460 to 181.164
West   M4     105   clocks, resets,           y 0.780 to 74.796
                    ``cfg_*``, ``scan_*``,
                    ``test_mode``
East   none   0
=====  =====  ====  ========================  ====================================

Positions are pin centres from the LEF of the hand-off views of the
release 1.3 build. That is 230 pins on the north edge, 100 on the south
edge and 105 on the west edge. The north pins stand where they stood in
release 1.1 and 1.2. Pin placement moved the south pins and several west
pins again within their edge regions, so the chip must route to the
positions of this LEF. As in release 1.2 the ``mv_*`` pins lie between
two groups of ``pred_*`` pins. Bits 63 to 60 of ``pred_data`` are west
of them, and the other 62 ``pred_*`` pins, ``pred_valid`` and
``pred_ready`` among them, are east of them. On the west edge
``cfg_clk`` is at y = 17.196, ``cfg_rst_n`` at 25.260, ``test_mode`` at
25.644, ``core_rst_n`` at 26.220, ``core_clk`` at 36.876, ``scan_in`` at
the south end (0.780 to 1.452), ``scan_out`` from 36.108 to 37.452 and
``scan_en`` at 46.284.

The LEF obstructs every layer from M1 to M9 over the whole outline. The
block routes its signals and clocks on M2 to M7 and its cell rails on
M1, and M8 and M9 carry its power grid, so nothing of the chip may pass
over it. Chip signals between the north and south neighbours and the
chip's own M8 and M9 grid must go around the block, except where the
grid lands on the supply pins from above.

Supply pins
-----------

The block is powered through its M9 straps, which are its supply pins.
Each of VDD and VSS has 14 vertical straps, 1.6 um wide, running from
y = 2.151 to 73.449 um at a pitch of 21.6 um. The VSS straps start at
x = 5.36 um and the VDD straps at x = 8.56 um (left edges), so every VDD
strap lies 1.6 um east of a VSS strap. These are the positions of
release 1.1 and 1.2, read again from the LEF of the release 1.3 views.

Under them the block's own grid changed for release 1.2 and is the same
in release 1.3. The cell grid
has horizontal M8 straps 1.6 um wide and vertical M7 straps, both at a
10.8 um pitch, M6 straps at 5.4 um, M5 straps at 2.7 um (5.4 um in
release 1.1), and the M1 rails. Over each macro the M5 straps stand at
1.35 um (2.7 um in release 1.1), and two M7 pairs 0.544 um wide at a
5.4 um pitch join the M6 straps to M8 beside the cell grid's own M7. The
specification (section Power grid) gives the reasons. At 1.2 GHz the
release 1.1 grid put VSS above 2% at a window bank, and rows that start
beside a macro were fed from one M5 strap only.

The chip grid must connect to all 28 straps. Because the M9 obstruction
covers the whole outline and the straps stop 2.151 um short of the north
and south edges, the chip cannot join them with M9 wires from outside.
It meets them from the layer above (``Pad`` in the ASAP7 technology
LEF) through V9 cuts, with horizontal straps that cross every block
strap. The drop figures below assume every strap is held at the supply,
so a strap that is left unfed or fed through a long path adds drop that
those figures do not contain.

IR drop
-------

The record sign-off run on the release 1.3 build computes the static
drop of each rail from the 14 M9 pin shapes of that rail, held at an
ideal 0.70 V and 0 V, at the activity of the 16x16 workload (TT,
``func``). The specification's limit is 2% of the supply (14 mV at
0.70 V) on each rail.

=====  ==========  ===========  ================  ============  ===============================================
Rail   Worst drop  % of 0.70 V  Left of the 2%    Average drop  Worst point
=====  ==========  ===========  ================  ============  ===============================================
VDD    6.20 mV     0.89%        7.8 mV (1.11%)    0.86 mV       read port gate of list 1 window bank 1
                                                                (``g_win_bank[1].u_bank1.u_read_gate.u_icg``)
                                                                at (230.202, 71.01)
VSS    5.93 mV     0.85%        8.1 mV (1.15%)    0.88 mV       list 0 window bank 2
                                                                (``g_win_bank[2].u_bank0.u_macro``)
                                                                at (106.672, 56.4)
=====  ==========  ===========  ================  ============  ===============================================

All the drops in the table are estimates, because they rest on the SRAM
abstract's power. In release 1.2 the worst drops were 7.61 mV (1.09%)
on VDD and 9.17 mV (1.31%) on VSS, both on the supply pins of list 0
window bank 2. The same grid now carries about 30% less current. The
worst VDD point has moved from a macro pin to a port clock gate just
east of the macro row, near the north edge. No
drop was computed for the workloads of the smaller shapes, which draw
less power (see `Power`_).

Drops add from one level of the hierarchy to the next, so the chip's
limit from its supply to a cell has to be divided between the chip's grid
and the block. The specification gives the block 2% of the supply
measured from its own M9 pins. The block takes 6.20 mV of it on VDD and
5.93 mV on VSS, which leaves 7.8 mV and 8.1 mV of the 2% unused. The
chip's drop from its supply to the block's M9 pins comes on top. Until
the memory's own views are in, we suggest the chip still budget the
block at its full 2% and hold its own drop to the block's pins within
the chip limit less 2%, because the unused share rests on the abstract
and on the abstract's clock energy in particular (see `Power`_).

Power
-----

Power is taken at TT in ``func`` by the power check of the sign-off,
over a run of the testbench with ``core_clk`` at 832 ps. The bench's
832 ps is a little shorter than the 833 ps of the timing, so the figures
lean to the high side. On the release 1.3 layout there is one power run
for each shape workload (``power_workload``, ``power_workload_16x8``,
``power_workload_8x16`` and ``power_workload_8x8``) and one for the idle
window (``power_idle``). The idle window is 27,300 to 28,900 ns of the
16x16 workload run, after its last output beat, where the sequencer is
idle, no register access comes and no unit gate or macro port opens
while ``core_clk`` runs. Each run passed its power items with 100% of
the pins annotated. The 16x16 run gives the same 80.08 mW as the record
sign-off run. The release 1.2 figures come from the matching runs on
the release 1.2 layout (``pw_r12_16x16``, ``pw_r12_16x8``,
``pw_r12_8x16``, ``pw_r12_8x8`` and ``pw_r12_idle``). The limits are
the specification's (section Power).

=========  ===================  ===================  ==============  ==============  ========  ===============
Workload   Release 1.2          Release 1.3          Standard cells  Standard cells  Limit     Limit, standard
                                                     1.2             1.3                       cells
=========  ===================  ===================  ==============  ==============  ========  ===============
16x16      115.6 mW (estimate)  80.1 mW (estimate)   30.4 mW         26.1 mW         90 mW     27 mW
16x8       113.9 mW (estimate)  75.8 mW (estimate)   28.9 mW         24.3 mW         90 mW     27 mW
8x16       113.0 mW (estimate)  75.2 mW (estimate)   27.9 mW         23.6 mW         90 mW     27 mW
8x8 CUs    112.3 mW (estimate)  71.5 mW (estimate)   27.3 mW         22.0 mW         90 mW     27 mW
Idle       94.9 mW (estimate)   39.4 mW (estimate)   10.1 mW         6.4 mW          45 mW     none
=========  ===================  ===================  ==============  ==============  ========  ===============

Every workload is within its limits. The 16x16 workload still draws the
most, because its interpolation and BDOF run longest for each clock, so
power and IR drop are signed off on it. Its standard cells come to
26.1 mW of the 27 mW, the closest of the limits.

The table below splits the 16x16 run and the idle window by kind. The
kinds come from the project's power table script, which sums the
instance power of a run (``power/instances.tsv``). A clock buffer or
inverter is any cell that the clock nets pass through, registers are
the flops and latches, and the ICGs are the 67 clock gates of release
1.3 (8 in release 1.2). The macro rows give the Liberty power of the
eight SRAMs and the specification's 4 mW allowance for each.

=============================  ===========  ===========  ===========  ===========
Part (mW)                      16x16, 1.2   16x16, 1.3   Idle, 1.2    Idle, 1.3
=============================  ===========  ===========  ===========  ===========
Clock tree                     5.64         4.52         2.61         1.94
Registers                      15.56        12.48        5.54         3.16
Clock gates (ICG)              0.027        0.300        0.004        0.033
Combinational logic            9.21         8.79         1.98         1.24
Standard cells together        30.44        26.09        10.13        6.37
Eight SRAMs, Liberty power     53.12        21.98        52.76        1.03
Eight SRAMs, 4 mW allowance    32.00        32.00        32.00        32.00
Total                          115.56       80.08        94.89        39.40
=============================  ===========  ===========  ===========  ===========

Most of the saving is at the macros. Each macro's Liberty view charges
1.345 pJ on every edge of ``rclk`` and of ``wclk``, enabled or not,
which is 3.23 mW a port at 832 ps. With the port gates a macro pin
toggles only in the cycles in which its port is enabled, so the Liberty
power of a macro now follows its duty. In the idle window no port is
enabled and each macro draws only its leakage.

=================================  ==============  ==============  ==============  ==============
Macro                              16x16, Liberty  16x16, with     Idle, Liberty   Idle, with
                                                   4 mW                            4 mW
=================================  ==============  ==============  ==============  ==============
``g_win_bank[0].u_bank0.u_macro``  2.894 mW        6.894 mW        0.129 mW        4.129 mW
``g_win_bank[1].u_bank0.u_macro``  2.888 mW        6.888 mW        0.129 mW        4.129 mW
``g_win_bank[2].u_bank0.u_macro``  2.916 mW        6.916 mW        0.129 mW        4.129 mW
``g_win_bank[0].u_bank1.u_macro``  2.875 mW        6.875 mW        0.129 mW        4.129 mW
``g_win_bank[1].u_bank1.u_macro``  2.878 mW        6.878 mW        0.129 mW        4.129 mW
``g_win_bank[2].u_bank1.u_macro``  2.874 mW        6.874 mW        0.129 mW        4.129 mW
``u_pred_bank0.u_macro``           2.339 mW        6.339 mW        0.129 mW        4.129 mW
``u_pred_bank1.u_macro``           2.320 mW        6.320 mW        0.129 mW        4.129 mW
Each macro, release 1.2            6.62 to         10.62 to        6.60 mW         10.60 mW
                                   6.67 mW         10.67 mW        (mean)          (mean)
=================================  ==============  ==============  ==============  ==============

The release 1.3 figures are from ``power/instances.tsv`` of
``power_workload`` and ``power_idle``. The release 1.2 figures are from
``pw_r12_16x16``, where each macro drew 6.62 to 6.67 mW, and from
``pw_r12_idle``, of whose eight macros only the sum (52.76 mW) was
recorded, so the idle figure of release 1.2 is the mean. All of them
are estimates.

The macro saving rests on the abstract's clock energy. Its Liberty view
charges the full 1.345 pJ on every clock edge whether the port is
enabled or not, so stopping the clock removes all of it. A compiled
SRAM charges less on an edge with its enable low, so the real saving of
the port gates will be smaller than these figures show. The saving
must be taken again with the memory compiler's views, together with the
other figures listed in `Replacing the SRAM abstract`_. The
standard-cell figures do not depend on the abstract.

Leakage at TT is 1.05 mW in the 16x16 run, of which 1.03 mW is in the
SRAMs' Liberty view (estimate). The activity comes from a simulation
without cell delays, so glitch power is left out. At 0.70 V the 16x16
total is a current of about 114 mA on each rail (estimate), against
165 mA in release 1.2. The 16x16 workload takes the same 29.1 us as in
release 1.2 and 2,332 nJ instead of 3,365 nJ.

Clocks
------

The block has its own clock trees, one from ``core_clk`` and one from
``cfg_clk``. The flow's clock report on the final layout of the release
1.3 build (``clock_final.rpt`` of the hand-off reports) gives the late
arrival (with the 5% late derate) of each clock at every register. It
covers the SS and FF scenes of ``func``. The release 1.2 figures are
from the same report of the release 1.2 build.

=============  ======  =========  ========  ========  ========  ========  ==================
Clock          Corner  Registers  Min       Mean      Max       Spread    Mean, release 1.2
=============  ======  =========  ========  ========  ========  ========  ==================
``core_clk``   SS      12,526     288.3 ps  315.6 ps  366.2 ps  77.9 ps   284.9 ps
``core_clk``   FF      12,526     174.5 ps  187.1 ps  213.7 ps  39.2 ps   173.7 ps
``cfg_clk``    SS      60         55.5 ps   56.0 ps   56.6 ps   1.0 ps    57.2 ps
``cfg_clk``    FF      60         32.3 ps   32.9 ps   33.5 ps   1.2 ps    32.8 ps
=============  ======  =========  ========  ========  ========  ========  ==================

The report rounds each figure, so max less min can differ from the
spread by 0.1 ps. The ``core_clk`` spread at SS grew from 25.6 ps to
77.9 ps. The latest registers are those behind a second gate, for
example the write data of ``g_win_bank[1].u_bank0`` behind its write
input gate (366.2 ps), and the tree now also drives 67 clock gates,
reached from 130.1 to 325.1 ps at SS. The ``core_clk`` tree drives 22
more registers than in release 1.2.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The sign-off takes that mean as the
midpoint of the early and late arrival over every register, and checks
that the registers on port paths stay within 5% of the period of it,
which is 41.65 ps for ``core_clk`` and 250 ps for ``cfg_clk``. Its
figures, from the record sign-off run, are the ones the chip tree should
balance against.

=============  ======  ============  ==============  ===========================  ==================
Clock          Corner  Mean arrival  Port registers  Worst distance from mean     Mean, release 1.2
=============  ======  ============  ==============  ===========================  ==================
``core_clk``   SS      294.9 ps      370             36.8 ps                      270.3 ps
``core_clk``   TT      218.7 ps      370             26.2 ps                      203.9 ps
``core_clk``   FF      176.7 ps      370             20.9 ps                      166.9 ps
``cfg_clk``    SS      50.6 ps       55              0.5 ps                       51.6 ps
``cfg_clk``    TT      37.3 ps       55              0.6 ps                       37.5 ps
``cfg_clk``    FF      30.1 ps       55              0.6 ps                       30.0 ps
=============  ======  ============  ==============  ===========================  ==================

The farthest port register at every corner is ``u_out.mv_full``, which
at SS lies 36.8 ps after the mean, within the 41.65 ps but closer to it
than the 7.0 ps of release 1.2. The mean moved 24.6 ps later at SS.

For example, a north input with its 400 ps budget may reach the pin
400 ps after the ``core_clk`` edge reaches the block's registers on
average. At SS that is 294.9 + 400 = 694.9 ps after the edge at the
``core_clk`` pin. The chip's tree should therefore treat each clock pin
of the block as a sink with the mean arrival above as its insertion
delay, so that the cache and reconstruction registers on these links
see the edge when the block's port registers do.

Clock gates at the macro clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 every macro clock pin (``rclk`` and ``wclk``) is driven
by a clock gate of its own inside the memory wrapper. The gates are
``u_read_gate`` and ``u_write_gate`` of each wrapper, that is
``g_win_bank[k].u_bank0`` and ``u_bank1`` for the window banks and
``u_pred_bank0`` and ``u_pred_bank1`` for the prediction buffers,
16 gates in all. Each is an ``ICGx3_ASAP7_75t_L``, to which the clock
tree stage swaps the wrapper's ``ICGx1``, and each stands beside its
macro where placement put it. A gate opens on the wrapper's registered
port enable (``re_q`` or ``we_q``, which the macro samples on the same
edge), so the macro is clocked only in the cycles in which it reads or
writes. A window read enables only the banks that it uses.

The clock tree stage takes the clock input of each port gate off before
the tree is built and then hangs it on the wrapper's ungated part of the
tree. It climbs from the leaf that clocks most of the wrapper's
registers towards the root, and keeps the lowest level at which the
macro pin is clocked at least 30 ps before the mean of the wrapper's
registers at SS, as estimated at that stage. An early macro clock costs
little setup at this period and spares hold buffers on the macro inputs.

As the chip's clock tree sees them, the gates add nothing at the block's
pins. The block's only clock pins are ``core_clk`` and ``cfg_clk``. The
macro clock pins, the port gates and their enables are inner nets of the
block, and neither the LEF nor the Liberty models show them. The macro
clock latency stays inside the block, and the chip balances only
against the mean register arrival above. What the gates
change inside is the arrival at the macro pins. The clock report lists
the ``rclk`` pins:

=====================  ======  ==========================  ==================
Macro ``rclk`` pins    Corner  Release 1.3                 Release 1.2
=====================  ======  ==========================  ==================
8 pins                 SS      255.4 to 316.6 ps, mean     215.8 to 232.3 ps
                               288.4 ps
8 pins                 FF      151.9 to 179.2 ps, mean     140.1 to 151.0 ps
                               166.7 ps
=====================  ======  ==========================  ==================

The report does not list the ``wclk`` pins, and it lists the clock
gates' own arrivals only for the five earliest and latest of the 67, so
the delay of a port gate can be read for one gate only. The read gate
of ``g_win_bank[2].u_bank1`` is clocked at 166.8 ps at SS and its
``rclk`` pin at 255.4 ps, so the gate and its short wire add 88.6 ps to
the macro clock at SS (107.3 ps and 151.9 ps at FF, 44.6 ps). Against
release 1.2 the earliest ``rclk`` pin is reached 39.6 ps later at SS
and the latest 84.3 ps later. On average they are reached 27.2 ps before
the mean register arrival of 315.6 ps.

``scan_en`` opens every clock gate of the block, the port gates
included, through the gate's test enable. In ``shift`` every macro
is therefore clocked on every edge, as in release 1.2, and so is every
flop of the scan chains. ``scan_en`` is the only pin that acts on the
gates.

Port budgets and slack
----------------------

A budget is the external delay that the block's constraints apply at the
pin, from the clock edge at the block's registers. An input with a
400 ps budget arrives 400 ps after the edge, and an output with a 450 ps
budget must be at the pin 450 ps before the next edge. The budgets are
those of release 1.1 in absolute time, so at 833 ps the block keeps
167 ps less of each core port path. The minimum external delay is 0 on
every port. In the tables, setup slack is what the block's own paths
leave beyond the budget at that corner, and hold slack is the margin
with the chip's delay at 0. A group's figure is the worst endpoint whose
worst path starts or ends at one of the group's ports. The functional
ports are timed in ``func`` and the scan ports in ``shift``.

Two timing runs of the same final layout give these figures, and they
differ by up to 43 ps on the outputs. The hand-off timing reports are
written by the layout tool's timing engine on the final database, with
the layout tool's own extraction, in the same kind of session that
writes the Liberty models and the SPEF. They are what the views
reproduce, and the model check holds the models to them within 5 ps.
The sign-off times the same netlist with parasitics that it extracts
itself, and checks its own figures against the budgets. The chip should
integrate against the first table, whose output figures are the lower
ones.

Hand-off timing
~~~~~~~~~~~~~~~

The release 1.3 figures below are the "Port groups" tables of the
hand-off timing reports of the clean build of commit ``5103639``
(``timing_func_ss.rpt``, ``timing_func_ff.rpt``, ``timing_shift_ss.rpt``,
``timing_shift_ff.rpt``), with the clock reconvergence credit of the
flat run. The release 1.2 figures are the same tables of the release
1.2 build.

.. list-table:: Boundary slack in ps, hand-off timing reports, release 1.2 and 1.3
   :header-rows: 1
   :widths: 26 5 7 8 8 8 8 8 8 8 8

   * - Ports
     - Dir
     - Budget
     - Setup SS, 1.2
     - Setup SS, 1.3
     - Setup FF, 1.2
     - Setup FF, 1.3
     - Hold SS, 1.2
     - Hold SS, 1.3
     - Hold FF, 1.2
     - Hold FF, 1.3
   * - North ``cmd_*``, ``win0_*``, ``win1_*`` data and valid
     - in
     - 400
     - +133.7
     - +70.4
     - +268.1
     - +247.9
     - +60.1
     - +42.0
     - +17.3
     - +15.2
   * - North ``cmd_ready``, ``win0_ready``, ``win1_ready``
     - out
     - 400
     - +156.0
     - +112.5
     - +284.7
     - +258.6
     - +105.5
     - +142.5
     - +45.9
     - +61.8
   * - South ``pred_ready``, ``mv_ready``
     - in
     - 450
     - +30.7
     - +24.1
     - +182.7
     - +180.5
     - +70.5
     - +67.4
     - +22.3
     - +30.1
   * - South ``pred_*``, ``mv_*`` data and valid
     - out
     - 450
     - +38.8
     - +60.4
     - +211.7
     - +227.8
     - +88.1
     - +88.3
     - +35.7
     - +38.9
   * - West ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 2,500
     - +2,054.5
     - +2,031.5
     - +2,269.8
     - +2,259.4
     - +53.5
     - +52.1
     - +18.2
     - +16.8
   * - West ``cfg_ack``, ``cfg_rdata``
     - out
     - 2,500
     - +2,271.6
     - +2,287.7
     - +2,381.6
     - +2,384.7
     - +121.2
     - +119.3
     - +52.6
     - +51.6
   * - Scan ``scan_in[7:0]``, in ``shift``
     - in
     - 2,500
     - +7,233.1
     - +7,234.1
     - +7,352.0
     - +7,355.0
     - +61.7
     - +57.7
     - +16.2
     - +17.8
   * - Scan ``scan_out[7:0]``, in ``shift``
     - out
     - 2,500
     - +7,243.8
     - +7,209.0
     - +7,362.3
     - +7,349.1
     - +85.9
     - +99.1
     - +32.1
     - +38.6
   * - Reset ``core_rst_n``, ``cfg_rst_n``, in ``func``
     - in
     - 833 bound
     - +666.2
     - +634.0
     - +752.5
     - +738.5
     - none
     - none
     - none
     - none

The tightest boundary path is ``pred_ready`` into the valid flag of the
pred queue (``u_out.queue_valid[0]`` in the sign-off,
``u_out.out_data[36]`` among the worst in the hand-off report), with
24.1 ps left at SS, against 30.7 ps on ``mv_ready`` in release 1.2. It
is also the worst setup path of the whole block in the sign-off. The
chip must not let the south ready inputs run past their 450 ps. The
north inputs come next with 70.4 ps (``win1_valid`` into the window
writer's ``port_ready_q``), 63.3 ps less than in release 1.2, and the
south outputs follow with 60.4 ps (``pred_data[33]``, from the output
register), 21.6 ps more. The north inputs keep 15.2 ps of hold at FF
(``win0_data[38]``), and that margin shrinks by however much earlier
than the block's mean arrival the cache's launching registers are
clocked. No boundary path passes through an SRAM, so none of these
figures rests on the abstract. The shift reports give one group for all
eight scan inputs and one for the eight scan outputs. In ``func`` the
scan ports carry no traffic and are held to 400 ps against their
chain's clock, so that they are not left unconstrained. The reset pins
are bounded to one core period with no hold check (see `Resets`_).

The budgets are those of release 1.2, and part of the change lies in
the clocks. An input budget counts from the late arrival at the
reference register, which at SS is now
``u_interp0.g_lane[0].u_lane.v_product1[3]`` behind the ``u_interp0``
unit gate (267.1 ps early, 316.2 ps late). On the worst ``pred_ready``
path of the hand-off report the capturing register
``u_out.out_data[36]`` is reached at 261.8 ps on an ungated branch, so
54.3 ps of the period go to the clock before any logic. A port register
clocked late against the reference gains in the same way on an input,
and one clocked early gains on an output. We have read this one path
only and not traced the change of each group.

Sign-off timing
~~~~~~~~~~~~~~~

The sign-off's figures at SS are below for the release 1.2 and 1.3
builds, each from the endpoint slacks in the timing folder of its own
record sign-off run (``func`` and ``shift`` at SS). A group's figure is
found in the same way as in the hand-off reports. The columns "1.3 less
hand-off" give the release 1.3 sign-off figure less the release 1.3
hand-off figure.

=====================  =========  =========  =========  =========  =========  =========
Ports at SS            1.2        1.3        1.3 less   1.2        1.3        1.3 less
                       setup      setup      hand-off   hold       hold       hand-off
=====================  =========  =========  =========  =========  =========  =========
North in               +135.4     +66.6      -3.8       +59.7      +42.8      +0.7
North out              +187.2     +143.8     +31.3      +132.4     +168.7     +26.2
South in               +31.8      +26.0      +1.9       +72.4      +73.2      +5.8
South out              +71.1      +100.5     +40.1      +116.0     +124.9     +36.6
West in                +2,061.4   +2,038.6   +7.0       +54.0      +52.8      +0.8
West out               +2,282.1   +2,290.9   +3.2       +124.2     +121.9     +2.6
Scan in, ``shift``     +7,236.2   +7,235.1   +1.1       +58.3      +57.2      -0.6
Scan out, ``shift``    +7,273.3   +7,251.8   +42.8      +116.3     +135.4     +36.3
Reset, ``func``        +666.9     +634.6     +0.6       none       none       none
=====================  =========  =========  =========  =========  =========  =========

The reset figure is ``core_rst_n``, whose path is the shorter of the
two. The release 1.1 figures of earlier notes are kept in the release
1.1 record.

Both runs time the same netlist under the same clocks, derates and
budgets, and both count each budget from the register whose clock
arrival lies nearest the mean. Each picks that register in its own
timing: the hand-off SDC names
``u_interp0.g_lane[0].u_lane.v_product1[3]`` for ``core_clk`` and
``u_cfg_bridge.cfg_rdata[5]`` for ``cfg_clk``, and the sign-off
``u_interp0.g_border_slot[1].store[207]`` and
``u_cfg_bridge.cfg_rdata[29]``. The sign-off gives the hand-off's
``core_clk`` register an arrival within 0.02 ps of its own reference,
and the ``cfg_clk`` one within 0.15 ps, so the choice of register moves
little. The differences by group are these:

* North, south and west inputs, the scan inputs and the reset pins
  agree within 7.0 ps at SS and 3.8 ps at FF. The netlist is the same,
  and the difference is the extraction.
* North and south outputs and the scan outputs are 26 to 43 ps better
  in the sign-off at SS, on setup and on hold alike (8 to 22 ps at FF).
  A longer or shorter wire would move setup and hold in opposite
  directions, so the difference lies in the clocks: how much of the
  early and late spread between the launching register's clock and the
  reference register's clock each run gives back as reconvergence
  credit. The hand-off reports print their groups without that credit
  too, and it is 10.8 to 20.4 ps there (south outputs +49.6 ps without
  it at SS setup). We read this from the figures only, since the
  sign-off's path reports list no output path.
* West outputs, on the 56 ps ``cfg_clk`` tree, differ by 3.2 ps on
  setup and 2.6 ps on hold at SS, for the same reason on a smaller
  tree.

Register port and clock crossing
--------------------------------

Every ``cfg_*`` pin is synchronous to ``cfg_clk`` and is timed at the
boundary like any other port, with the 2.5 ns budgets above. The
crossing into ``core_clk`` lies inside the block. The request level and
the acknowledge level each pass a two-stage synchronizer, and the
address, direction, write data and read data are held stable while the
level that qualifies them crosses.

The chip must give ``cfg_clk`` and ``core_clk`` no timing relation. They
may come from unrelated sources, and the chip must not time any path of
the block between them as synchronous. In flat timing with the netlist,
keep the block's own bound instead of declaring the clocks as
asynchronous groups. The block bounds every path between the two clocks
to one ``core_clk`` period with no hold check, and a clock group would
remove that bound. The Liberty models have no arc between the two clocks,
so a chip timed with the models needs nothing here.

The requester on the chip must keep the four-phase handshake of the
`interface specification <interface.rst>`_ (section Register port):

#. It drives ``cfg_addr``, ``cfg_we`` and, for a write, ``cfg_wdata``,
   and raises ``cfg_req``, but only while ``cfg_ack`` is low. It keeps
   all three stable while ``cfg_req`` is high.
#. It drops ``cfg_req`` only after it has seen ``cfg_ack`` high. For a
   read, ``cfg_rdata`` is valid from the edge at which ``cfg_ack`` rises
   until it falls.
#. It starts the next access only after ``cfg_ack`` has fallen.

While both domains are out of reset, ``cfg_ack`` follows ``cfg_req``
within 10 ``cfg_clk`` cycles in each direction. The requester must not
rely on an exact latency.

Resets
------

Each domain has its own reset pin, asynchronous and active low. Each
pin passes a two-stage reset synchronizer in its own domain, after which
every flop resets synchronously. The synchronized core reset is
registered again near each unit.

==============  ==========================  ==================================
Pin             Held low for at least       Synchronized on
==============  ==========================  ==================================
``core_rst_n``  4 ``core_clk`` cycles       ``core_clk``
``cfg_rst_n``   2 ``cfg_clk`` cycles        ``cfg_clk``
==============  ==========================  ==================================

Both clocks must run while either reset is held.

A core reset alone empties the pipeline, drops partial windows, held
windows, held commands and beats that have not left, clears the
counters and the error bit, and sets the enable bit, so traffic
restarts without a register write. The ready and valid outputs go low within 4 ``core_clk``
cycles of the assertion, and the ready outputs rise within 8 ``core_clk``
cycles of the release. The ``cfg_clk`` side keeps running, and an access
that the core has not served waits until the reset ends.

A configuration reset alone drops the ``cfg_clk`` side of an access in
flight. ``cfg_ack`` goes low within 4 ``cfg_clk`` cycles and the
requester, reset with the port, repeats the access. Core traffic, the
registers and the counters carry on unchanged.

No order is required between the two. Each may be asserted and released
alone or with the other, and an access whose request rises in the first
``cfg_clk`` cycle after either release completes normally. The one rule
for the chip concerns the neighbours. ``core_rst_n`` is the decoding
pipe's core-domain reset and must be asserted together for the reference
cache, this block and reconstruction, so that every stream restarts at a
command boundary. The interface specification (sections Core reset alone
and Configuration reset alone) gives the full behaviour.

In ``func`` the block bounds every path from each reset pin to one
``core_clk`` period. The sign-off timing of the release 1.3 build leaves
634.6 ps at SS on ``core_rst_n`` and 719.8 ps on ``cfg_rst_n``, both
into the first synchronizer stage, so the chip's reset network needs no
timing to the clocks. With ``test_mode`` at 1 the pins bypass the
synchronizers, and in ``shift`` the two resets are timed as ordinary
inputs of their own clocks with the 2.5 ns budget. Each bypass is built
from two kit cells in ``reset_sync`` that synthesis keeps, so that with
``test_mode`` at 0 no path from the pin reaches the reset registers past
the synchronizer. In the release 1.3 netlist these are an ``INVx1`` and
an ``AO22x1`` for each reset pin. In release 1.2 placement had upsized
the ``AO22x1`` of ``core_rst_n`` to an ``AO22x2``.

Scan
----

Full scan uses eight chains with no chain that mixes clocks. The
lengths and polarities below are those that the chain trace of the
project's scan script (the first step of ``make scan-sim``) finds in the
final netlist of the hand-off views of the release 1.3 build. The shift
simulation, the second step, passed 400 bits through every chain with no
mismatch in ``make signoff`` on the clean checkout of ``5103639``.

=====  ================================  ============  ======  =========  ===============
Chain  Pins                              Clock         Flops   Polarity   Release 1.2
=====  ================================  ============  ======  =========  ===============
0      ``scan_in[0]``, ``scan_out[0]``   ``core_clk``  1,789   inverted   1,786, plain
1      ``scan_in[1]``, ``scan_out[1]``   ``core_clk``  1,789   inverted   1,786, plain
2      ``scan_in[2]``, ``scan_out[2]``   ``core_clk``  1,790   plain      1,788, plain
3      ``scan_in[3]``, ``scan_out[3]``   ``core_clk``  1,791   inverted   1,786, plain
4      ``scan_in[4]``, ``scan_out[4]``   ``core_clk``  1,789   inverted   1,786, plain
5      ``scan_in[5]``, ``scan_out[5]``   ``core_clk``  1,789   inverted   1,786, plain
6      ``scan_in[6]``, ``scan_out[6]``   ``core_clk``  1,789   inverted   1,786, plain
7      ``scan_in[7]``, ``scan_out[7]``   ``cfg_clk``   60      plain      60, plain
=====  ================================  ============  ======  =========  ===============

All 12,586 flops are on a chain. An ASAP7 scan flop has only a QN
output, so every stage inverts, and a chain returns the complement of
the bits shifted in when the inversions along it are odd in number.
That is the case for six of the eight chains of release 1.3, where it
was the case for none in release 1.2, so the chip's test program must
take the new lengths and polarities.

===============  =========  =========  ==============================================
Pin              ``func``   ``shift``  Role
===============  =========  =========  ==============================================
``scan_en``      0          1          shift enable of every scan flop and test
                                       enable of every clock gate
``test_mode``    0          1          takes the reset pins past their synchronizers
``core_clk``     1.2 GHz    100 MHz
``cfg_clk``      200 MHz    100 MHz
===============  =========  =========  ==============================================

In ``shift`` every port has 2.5 ns in and out. Capture cycles and test
patterns have not been simulated, and the equivalence of the netlists
was checked with ``scan_en`` at 0 only.

Spare cells
-----------

From release 1.5 the block carries groups of spare cells, so that a late
logic fix can be made in the metal layers alone. The groups are placed
and fixed in the floorplan stage (``flow/spares.tcl``, after the taps
and the power grid), so every later placement works around them. Their
places come from a grid over the core whose pitch is about 22 by 18 um
(the spare settings in ``flow/settings.tcl``). Each grid point takes a
group in the nearest free stretch of row within 5 um of it, and a point
under the macro row or in a pin channel with no such stretch gets no
group. The rule is that no point of the rows lies more than 25 um from
a group's centre.

The figures here come from the spare build of release 1.5 on the
264-row outline of release 1.4 (the record "Spare cells" in ``runs/``).
It has a grid of 14 by 4 points, 21.29 by 17.82 um apart, and 44 groups
on it, since 12 points lie under the macros or in channels. The worst
point of the rows is 19.6 um from a group. The 704 spare cells take 93.7 um2, 0.9% of the 76,018 placed
cells, and are left out of the cell area that sizes the outline. On the
248-row outline of release 1.5 the floorplan stage alone, run in the
same record, places 40 groups with a worst distance of 21.2 um.

A group is one row of 16 abutted LVT cells, 7.884 um long, so that a
fix can meet timing on a path with little slack. Its cells are named
``spare_<group>_<cell>`` (``spare_g07_nand2_x1``) and its tie nets
``spare_<group>_high`` and ``spare_<group>_low``.

==============  ========================  ==============================
Cell            Master                    Pins
==============  ========================  ==============================
``tielo``       ``TIELOx1_ASAP7_75t_L``   drives ``spare_<group>_low``
``inv_x1``      ``INVx1_ASAP7_75t_L``     input low, output open
``inv_x2``      ``INVx2_ASAP7_75t_L``     input low, output open
``buf_x2``      ``BUFx2_ASAP7_75t_L``     input low, output open
``buf_x3``      ``BUFx3_ASAP7_75t_L``     input low, output open
``nor2_x1``     ``NOR2x1_ASAP7_75t_L``    inputs low, output open
``nor2_x2``     ``NOR2x2_ASAP7_75t_L``    inputs low, output open
``aoi21_x1``    ``AOI21x1_ASAP7_75t_L``   inputs low, output open
``oai21_x1``    ``OAI21x1_ASAP7_75t_L``   inputs low, output open
``xor2_x1``     ``XOR2x1_ASAP7_75t_L``    inputs low, output open
``xor2_x2``     ``XOR2x2_ASAP7_75t_L``    inputs low, output open
``flop_x1``     ``SDFHx1_ASAP7_75t_L``    D low, SE on ``scan_en``,
                                          SI and QN in a core chain
``flop_x2``     ``SDFHx2_ASAP7_75t_L``    as ``flop_x1``
``nand2_x1``    ``NAND2x1_ASAP7_75t_L``   inputs high, output open
``nand2_x2``    ``NAND2x2_ASAP7_75t_L``   inputs high, output open
``tiehi``       ``TIEHIx1_ASAP7_75t_L``   drives ``spare_<group>_high``
==============  ========================  ==============================

The spare flops are sinks of the ungated ``core_clk`` tree, 8 to 10
buffers from the port in this build, and scan stitching puts them on
the core chains by place like every other ``core_clk`` flop. With D
tied low they load 0 on every functional clock, so they are known
after reset, and the shift tests them. A fix that uses one rewires
only its D and the loads of its QN, and its chain link stays.

The flow keeps the groups as placed. Every spare cell is fixed. The
gates, the ties and the two tie nets are ``dont_touch``, so repair
neither resizes, buffers nor splits them. The flops cannot be
``dont_touch``, because the clock tree builder must reconnect their
clock pins, and they rely on their fixed places, since Vt repair and
recovery leave every cell on a clock net as it is. Scan stitching keeps
the spare buffers although they drive nothing, and Vt recovery leaves
the spare gates LVT.

These checks hold the spare rules. Each one has a bad copy in its
test target that it must refuse.

===========================================  ==========================  ===================================
Rule                                         Check (target)              Bad copy it refuses
===========================================  ==========================  ===================================
every group holds all 16 cells               ``check-floorplan``         ``spare_g05_xor2_x1`` removed
no row point more than 25 um from a group    ``check-floorplan``         groups g04, g05, g18 and g19 moved
                                                                         40 um west (31.8 um)
every spare cell fixed                       ``check-floorplan``         ``spare_g07_nand2_x1`` left placed
spare flops on a core chain                  ``check-floorplan``         ``spare_g12_flop_x1`` out of its
                                                                         chain
spare flops clocked from ``core_clk``        ``ci-checks``               ``spare_g20_flop_x2`` behind a
through buffers alone                                                    clock gate
spare inputs on their group's ties           ``ci-checks``               ``spare_g03_xor2_x1/A`` open
spare gates, ties and tie nets               ``ci-checks``               ``spare_g09_tielo`` without
``dont_touch``                                                           ``dont_touch``
final groups as placed: masters, fixed,      ``spare-table``             ``spare_g11_nand2_x1`` swapped to
abutted in one row, flops on core chains                                 RVT, ``spare_g11_tiehi`` moved a
and clocked straight from ``core_clk``                                   site
===========================================  ==========================  ===================================

``make spare-table`` writes the place, contents and flop chains of
every group from ``final.odb`` into
``build/weaver_dmvr/reports/spares.rpt``. The table of the spare build
is kept as `spares.rpt <spares.rpt>`_, written by
``scripts/spare_table.tcl``. A fix takes the group nearest to the logic
that it changes.

CUs sent to the block
---------------------

The block predicts bi-predicted luma CUs. The decoder sends a command
for a CU when all of the following hold, and predicts every other CU
elsewhere:

* it is bi-predicted (uni-predicted CUs and chroma never come here)
* both its sides are at least 8 samples
* its two lists have equal bi-prediction weights
* neither reference picture is scaled

A CU with a side of 4 stays with the decoder's other prediction path,
because neither DMVR nor BDOF applies to it. The DMVR and BDOF enables,
as the parser decided them, may each be on or off. An 8x8 CU gets
neither, whatever its bits say, and the block sends the plain average of
its two lists at the merge vectors. The command's size codes and its two
8-sample bits hold only 8, 16, 32, 64 and 128, so the first size rule
cannot be broken at the port. The command carries no weights and no
scaling, so the block cannot see the other two rules, and the decoder
must keep them. The command format is in the
`interface specification <interface.rst>`__ (section CU command), and
the rules in the `specification <specification.rst>`__ (sections
Function and Subblock shapes).

Two further rules of the interface specification bind the reference
cache. It pads the reference picture at its boundaries before it sends a
window (section Window streams), and it offers a command without waiting
for that CU's windows to be accepted, because a cache that holds
commands back can deadlock the block (section Valid/ready links).

Window streams by shape
-----------------------

A CU of width W and height H is split into subblocks of min(W, 16) by
min(H, 16) samples, and the cache sends one window per subblock on each
list. The window of each shape is 11 samples wider and taller than its
subblock, and its length follows from the words that a row takes.

=========  ================  ======  =============  ==============  ==================
Subblock   CU                Window  Words per row  Words per list  Flags on word 0
=========  ================  ======  =============  ==============  ==================
16x16      W >= 16, H >= 16  27x27   5              135             none
16x8       W >= 16, H = 8    27x19   5              95              bit 61 (h8)
8x16       W = 8, H >= 16    19x27   4              108             bit 62 (w8)
8x8        8x8               19x19   4              76              bits 62 and 61
=========  ================  ======  =============  ==============  ==================

Each window writer takes the window length from the flags of the word
that carries the first-word flag (bit 63), so a window of a narrow shape
sent without its flags is framed as a 27x27 window. When a subblock
starts, the flags of its two windows are compared with the shape that
its command gives, and a difference sets the error bit in STATUS. The
word layout, the framing rules and the recovery after a shape or framing
error are given in the interface specification (sections Window streams
and Window framing and shape errors).

Throughput by shape
-------------------

The testbench measures the rate of each shape in a workload of that
shape alone, with DMVR and BDOF on where they apply, no gaps on the
north ports and the south readies held high. The figure is the mean time
between the last prediction beats of successive subblocks over the
steady state. The figures below come from the bench run of the record
sign-off of each build (RTL at LANES = 2), and the targets are the
specification's (section Throughput).

=========  ==================  ===========  ===========  ===========  ======  ==============================
Shape      Unit                Release 1.1  Release 1.2  Release 1.3  Target  Figure
=========  ==================  ===========  ===========  ===========  ======  ==============================
16x16      cycles a subblock   308          310          310          512     ``cycles_per_subblock``
16x8       cycles a subblock   196.8        198.8        198.8        256     ``cycles_per_subblock_16x8``
8x16       cycles a subblock   168.0        170.0        170.0        256     ``cycles_per_subblock_8x16``
8x8 CU     cycles a CU         79.0         81.0         81.0         128     ``cycles_per_cu_8x8``
=========  ==================  ===========  ===========  ===========  ======  ==============================

The clock gates of release 1.3 change no cycle, so its rates are those
of release 1.2. Every shape takes two cycles more than in release 1.1,
which are the product registers of the interpolation lanes. In time the rates are
better, for example 258 ns a 16x16 subblock at 833 ps against 308 ns at
1.0 GHz. The smaller shapes load the north ports harder. At the
measured rates each list takes a 135-word window every 310 cycles for
16x16 (44% of the cycles), 95 words every 198.8 cycles for 16x8 (48%),
108 every 170 for 8x16 (64%) and 76 every 81 for 8x8 CUs (94%). To keep
a run of 8x8 CUs at that rate, the cache must send both window streams
almost without gaps and a command every 81 cycles.

Release 1.4
-----------

Release 1.4 adds the counter freeze bit (CONTROL bit 2) and reads ID
revision 3 (see the `interface <interface.rst>`_ under Freeze). It is an
ECO on the release 1.3 layout of ``5103639``, so the chip takes it as the
same block with a few hundred cells changed around the register map.
At ``2ae3f25`` the release 1.3 RTL and scripts rebuild that layout, and
``make signoff`` then builds the ECO on it and writes the release 1.4
views into ``build/eco/views/``, with the same files, corners and
constraints as the release 1.3 views above. The chip takes those views
for release 1.4. The figures below come from the ECO's record sign-off
run (``SIGNOFF PASS``, 29 checks) and the ECO's hand-off reports, beside
the release 1.3 record run and reports.

=========================================  ===================  ===================
Item                                       Release 1.3          Release 1.4
=========================================  ===================  ===================
Cells added by the ECO                     \-                   606
Cells removed by the ECO                   \-                   565
Start cells moved or resized               \-                   0
Nets whose wires changed                   \-                   1,380
Placed cells                               75,196               75,237
Flops                                      12,586               12,588
Worst setup, ``func`` at SS (sign-off)     +26.0 ps             +25.9 ps
Worst hold at FF (sign-off)                +11.1 ps             +9.2 ps
Tightest boundary setup at SS (hand-off)   +24.1 ps             +23.8 ps
Power, 16x16 workload                      80.08 mW (estimate)  80.08 mW (estimate)
IR drop, worst rail                        0.89% (estimate)     0.89% (estimate)
SLVT, LVT and RVT                          0.0%, 17.8%, 82.2%   0.0%, 17.9%, 82.1%
ID                                         0x574D0002           0x574D0003
Scan chain 1                               1,789 flops,         1,790 flops, plain
                                           inverted
Scan chain 7 (``cfg_clk``)                 60 flops, plain      61 flops, inverted
=========================================  ===================  ===================

The added cells are the fan-in cones of the 136 registers whose next
state changed (601 cells: the four counters, read data bits 0 and 2, and
the two new flops' inputs), the two new scan flops (``u_cfg_regs.freeze``
and ``u_cfg_bridge.hold_wdata[2]``), one input buffer on ``cfg_wdata[2]``,
which release 1.3 left unread, and two hold buffers. The removed cells
are the old cones. The sign-off's comparison with the release 1.3 layout
found every other cell in its place with its size, the ports, pins, pin
order, outline and clock tree unchanged, and the two new flops as the
only new clock sinks (``freeze`` on a leaf of the register clock gate,
``hold_wdata[2]`` on a ``cfg_clk`` leaf).

The chip's test program must take the two changed chains. Each new flop
joined the nearest chain of its own clock, and every scan stage inverts,
so both chains changed length and polarity. The other six chains are as
in `Scan`_, and the core chains stay at 1,789 to 1,791 flops. The chain
trace and the shift simulation of ``make signoff`` on the ECO netlist
give these figures.

The worst hold path at FF is now the scan link into
``u_cfg_regs.sticky_error``, which shares its clock leaf with ``freeze``.
Pins, supply pins, the clock arrival and the port budgets are those of
release 1.3 within 0.3 ps. A decoder that uses release 1.3 needs no
change; one that reads the counters as a snapshot sets freeze first.

Moving from release 1.2
-----------------------

Release 1.3 takes the place of release 1.2 with the same outline, ports,
supply pins, period and cycle behaviour. The testbench passes unchanged
on the release 1.3 RTL in the bench run of the record sign-off, and on
the synthesized and final netlists in its gate-level simulation. The
chip must route to the pins that moved, balance its tree against the
new mean arrival and take the new scan chains. What the chip sees
differently is listed below.

=======================================  ===========================  ===================================
Item                                     Release 1.2                  Release 1.3
=======================================  ===========================  ===================================
Power, 16x16 workload                    115.6 mW (estimate)          80.1 mW (estimate)
Power, idle                              94.9 mW (estimate)           39.4 mW (estimate)
Current on each rail, 16x16              165 mA (estimate)            114 mA (estimate)
IR drop in the block, VDD and VSS        1.09%, 1.31% (estimate)      0.89%, 0.85% (estimate)
Mean ``core_clk`` arrival at SS          270.3 ps                     294.9 ps
Farthest port register from the mean     7.0 ps                       36.8 ps
Tightest boundary setup at SS            30.7 ps (``mv_ready``)       24.1 ps (``pred_ready``)
North inputs, setup at SS                133.7 ps                     70.4 ps
Core scan chains                         1,786 to 1,788 flops,        1,789 to 1,791 flops,
                                         none inverted                six inverted
``pred_data[63:60]`` pins, x             127.596 to 127.980           132.300 to 133.068
``mv_*`` pins, x                         129.612 to 150.924           140.460 to 150.252
Other ``pred_*`` pins, x                 175.020 to 181.164           164.460 to 181.164
``core_clk`` and ``cfg_clk`` pins, y     41.772 and 19.596            36.876 and 17.196
Reset, ``test_mode`` and ``scan_en``     28.812, 28.140, 28.428       26.220, 25.260, 25.644
pins, y                                  and 37.932                   and 46.284
``scan_out`` pins, y                     31.404 to 32.364             36.108 to 37.452
=======================================  ===========================  ===================================

The reset row gives ``core_rst_n``, ``cfg_rst_n``, ``test_mode`` and
``scan_en`` in that order. The arrival and slack figures are those of
`Clocks`_ and `Port budgets and slack`_. The clock gates themselves
reach no pin (see `Clock gates at the macro clock pins`_), and
``scan_en`` keeps its role. Everything else is as in release 1.2, and
a decoder that works with release 1.2 needs no change.

Moving from release 1.1
-----------------------

A chip that moves from release 1.1 takes the changes below and then
those of release 1.3 above. The figures in this section are release
1.2's.

Release 1.2 takes the place of release 1.1 with the same outline, ports
and supply pins. The chip must time it at the new period and route to
the pins that moved. The release 1.1 testbench passes unchanged on the
release 1.2 RTL in the bench run of the sign-off, and on the
synthesized and final netlists in its gate-level simulation. What the
chip sees differently is listed below.

=======================================  ===========================  ===================================
Item                                     Release 1.1                  Release 1.2
=======================================  ===========================  ===================================
``core_clk``                             1.0 GHz (1,000 ps)           1.2 GHz (833 ps)
Window data held for each list           two windows                  two windows and one word
STATUS idle after a command is accepted  one cycle late               two cycles late
Pred beats held after ``pred_ready``     two                          three
falls
Cycles a subblock or 8x8 CU              308, 196.8, 168, 79          310, 198.8, 170, 81
Mean ``core_clk`` arrival at SS          254.9 ps                     270.3 ps
Power, 16x16 workload                    98.9 mW (estimate)           115.6 mW (estimate)
Current on each rail                     141 mA (estimate)            165 mA (estimate)
IR drop in the block, VDD and VSS        1.77%, 1.86% (estimate)      1.09%, 1.31% (estimate)
Core scan chains                         1,537 and 1,538 flops,       1,786 and 1,788 flops,
                                         five inverted                none inverted
``pred_*`` pins, x                       121.260 to 127.500           127.596 to 127.980 and
                                                                      175.020 to 181.164
``mv_*`` pins, x                         155.628 to 181.164           129.612 to 150.924
``core_clk`` and ``cfg_clk`` pins, y     41.292 and 51.276            41.772 and 19.596
=======================================  ===========================  ===================================

While both slots of a list are full, the window writer still takes one
more word, which waits in its input register until a slot is free. The
interface specification (section Valid/ready links) gives the deadlock
rule for the cache with this word counted. STATUS reads idle one cycle
later than before after a command is accepted, because the command
passes an input register on its way to the FIFO.

While ``pred_ready`` is high the pred beats leave one a cycle, as
before. When it falls the block holds up to three beats, one in the
output register and two in the queue behind it, and when it rises they
leave back to back with no gap before the next beats. Responses can come
a few cycles later where a register was added, but never in another
order or with other content.

The port slacks are smaller at the shorter period (see `Port budgets and
slack`_). The south links are now the tightest, at 30.7 ps on the ready
inputs and 38.8 ps on the outputs at SS in the hand-off timing, and the chip must keep the
reconstruction side within its 450 ps. The chip's clock tree must
balance the block's new mean arrival, and its grid must supply the
higher current through the same 28 M9 straps.

Everything else is as in release 1.1: the ports, their widths and
edges, the command, window and output formats, the valid/ready and
register-port handshakes, the beat order, the vector beats and their
timing, the registers and the ID value (0x574D0002), the two commands
that the block holds, the port budgets in absolute time, ``cfg_clk`` at
200 MHz, scan shift at 100 MHz with eight chains on the same clocks,
the reset rules, the outline, the LEF obstructions, the supply pins and
the north pin positions. A decoder that works with release 1.1 needs no
change.

Moving from release 1.0
-----------------------

Every release 1.0 command and window stream gives the same output beats
in release 1.1, 1.2 and 1.3, because the new command bits and window
flags are 0 in it. The testbench runs of release 1.0 pass unchanged,
except for the ID value, on the release 1.3 RTL in the bench run of the
record sign-off and on the synthesized and final netlists in its
gate-level simulation. A decoder that sends the new CUs must change the
following, which release 1.1 introduced and release 1.2 and 1.3 keep.

==========================  =============================================================
Item                        Release 1.1
==========================  =============================================================
Command bit 87              1 for a CU width of 8, with the width code (bits 73:72) at 0
Command bit 88              1 for a CU height of 8, with the height code (bits 75:74) at 0
Window word 0, bit 62       1 for a subblock 8 wide, and 0 on every other word
Window word 0, bit 61       1 for a subblock 8 tall, and 0 on every other word
Window length               135, 95, 108 or 76 words by shape, as in the table above
ID register                 reads 0x574D0002 (revision 2), where release 1.0 read 0x574D0001
STATUS bit 1 (error)        also set by a window whose flags differ from its command, and
                            by a command that sets bit 87 or 88 with a non-zero size code
                            on that side
==========================  =============================================================

Software that checks the ID must accept revision 2. The error bit no
longer means a framing error only, and the block does not record which
of the three causes set it. A command with bit 87 or 88 and a non-zero
size code is still predicted, with a side of 8.

Reconstruction receives the same beat formats. A subblock of sbW by sbH
samples gives sbW·sbH/4 prediction beats (32 for 16x8 and 8x16, 16 for
an 8x8 CU) with rows 0 to sbH - 1 and quads 0 to sbW/4 - 1, and one
vector beat. The vector beat of an 8x8 CU has ``refined`` at 0 and both
offsets at 0. SUBBLOCKS counts every subblock including 8x8 CUs, and
EARLY_EXITS never counts an 8x8 CU. The beat order is given in the
interface specification (section Prediction beats).

Replacing the SRAM abstract
---------------------------

The kit's ``fakeregfile_128x64`` is an abstract with a LEF, a typical
timing view and no layout. The figures that rest on it are estimates:

* power, 54.0 mW of the 80.1 mW in the SRAMs on the 16x16 workload
  (22.0 mW of Liberty power and the specification's 4 mW each), and
  33.0 mW of the 39.4 mW in idle
* the saving of the macro port gates, which rests on the abstract's
  Liberty view charging 1.345 pJ on every clock edge, enabled or not
  (see `Power`_)
* IR drop, 0.89% on VDD and 0.85% on VSS, whose worst points lie on a
  port clock gate and on a window bank
* timing of paths into and out of the macros, which use the typical view
  with a 10% derate in both SDCs

The port budgets and slacks, the scan figures and the worst internal
setup path (+30.9 ps at SS in the sign-off timing, inside
``u_interp1`` from ``strip[61]`` to a product register of lane 1) do
not pass through a macro, because each macro has a register on every
input and on its read data. The clock insertion delays depend on the
macros only through the load of their clock pins on the port gates. DRC
and LVS took the SRAMs as black boxes, checked at their LEF pins.

When the memory compiler's LEF, Liberty and GDS replace the abstract,
the whole ``make signoff`` must be run again, from synthesis through the
layout and the hand-off views to the whole sign-off. A change of outline
or pins moves the macro row and its pin channels, and a change of clock
pin load changes the trees. Even with a matching LEF, timing, power, IR
drop, DRC and LVS must be repeated with the real views, and the views
and every figure in these notes taken again. The power of every shape
workload and of the idle window is among them, and with it the saving
of the macro port gates, since a compiled macro charges less on a clock
edge with its port disabled than the abstract does. The specification's 4 mW a
macro and the 10% macro derate both stand in for the missing views and
are revisited at the same time. The grid over the macro row was sized
for about 10.6 mW a macro at 1.2 GHz, so if a compiled macro draws much
more, that grid is the first place to look. The route margin report of
the release 1.3 build (``route_margin.rpt``, at global route) leaves at
least one free M6 track on every edge over the macro row, 88.9% at most
(8 wires on 9 tracks over list 0 bank 0 and four other macros), as in
release 1.2, and the grid's M7 pairs over
each macro leave M7 there at most 66.7% used. A compiled macro that
needs more wires across the row may still have to take them to M7
(record "Routing margin over the macro row", section Release 1.2).

Not covered
-----------

* The Liberty models are compared with the flat timing at the worst port
  of each group only, in ``func``, at SS and FF. There is no model for
  ``shift`` or TT.
* The sign-off DRC ran on 50 of the die's 248 windows of 10 um, and LVS
  traced metal and vias to the cell pins without device extraction,
  since ASAP7 has no LVS deck.
* Scan capture and test patterns are not simulated, only the shift (see
  `Scan`_).
* IR drop was computed over the 16x16 workload only, and the
  throughput figures come from the simulation of the RTL.
* Every power and IR figure rests on the SRAM abstract, and the saving
  of the macro port gates has not been taken with a compiled memory's
  power view.
* The clock report lists the macro ``rclk`` pins only and the clock
  gates only at the extremes, so the arrival at each ``wclk`` pin and
  the delay of each port gate but one are not given here.
* The release 1.2 power by kind and in idle comes from power runs on the
  release 1.2 layout rebuilt from commit ``e6e1a9f``, whose per-macro
  idle figures were not recorded.
