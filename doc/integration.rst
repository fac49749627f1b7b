Integration
===========

``weaver_dmvr`` is handed over as a hard block of 285.12 x 71.28 um, one
for each of the four decoding pipes. It sits between the reference cache
on its north edge and reconstruction on its south edge, and takes its
clocks, resets, register port and scan chains on the west edge. The
east edge has no pins. Inside, the eight ``fakeregfile_128x64`` SRAMs
stand in one row along the north edge and the standard cells fill the
rest of the core. The block is the 1.2 GHz speed grade. It runs
``core_clk`` at 833 ps, closed at SS (0.63 V, 100 C), and ``cfg_clk`` at
200 MHz, and the two clocks are asynchronous.

The chip takes release 1.5. Its function is that of release 1.4: every
bi-predicted luma CU whose sides are both 8 or more (release 1.1), the
clock gates of release 1.3, and the counter freeze bit in CONTROL bit 2
with ID revision 3 (release 1.4). Release 1.4 made that last change as
an ECO on the release 1.3 layout. Release 1.5 carries it in the RTL and
lays the block out again from synthesis, on an outline 11% smaller than
release 1.4's 302.4 x 75.6 um, still 4:1 and with each interface on the
same edge. The new layout also carries groups of spare cells and an ID
revision that a metal fix can change (see `Spare cells`_ and `Revision
tie cells`_), so that a late logic fix needs no new base layers. For the
chip this means a new LEF, new pin positions and supply straps, new
timing models and new scan chain lengths, with the register map of
release 1.4. `Moving from release 1.4`_ lists every change.

Every release 1.5 figure in these notes comes from the release build,
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
``1db0303``. That is its hand-off views and reports, the flow's reports
on its final layout, the project's own checks that the target runs on
the hand-off netlist, and the record sign-off run at its end, which
ended in ``SIGNOFF PASS`` (28 checks passed, six not applicable). The
build was finished in a second pass with the checkout at ``83a2a49``,
which changes only make targets, documents and the cell kind script, so
every stage kept its content. The power of each shape workload and of the idle
window comes from ``make power-runs`` on the same layout, one sign-off
power run for each.

The release 1.4 figures beside them come from the release 1.4 ECO. Its
record sign-off run gives the timing, size, power and IR figures, its
power runs the other workloads and the idle window, and the hand-off
timing reports and the chain trace come from the release 1.4 views,
whose netlist is the same in every build of that release. Where the ECO
changed nothing, release 1.4 has the figures of the release 1.3 layout
(commit ``5103639``), and the sections say so. Each section names its
source. Figures that rest on the SRAM abstract, which has a typical view
only, are marked as estimates.

Build figures
-------------

The timing, size, power and IR figures come from the sign-off run of
each build, the standard-cell area from its cells by kind (see
`Standard-cell area`_), and the Vt shares from ``vt_share.rpt`` of its
hand-off reports. The idle power of each comes from the idle power run
on its layout.

===============================  ====================  ====================
Figure                           Release 1.4           Release 1.5
===============================  ====================  ====================
Die                              302.4 x 75.6 um       285.12 x 71.28 um
Core rows and sites              264 and 5,520         248 and 5,200
``core_clk`` period              833 ps                833 ps
Worst setup, ``func`` at SS      +25.9 ps              +28.5 ps
Worst hold, FF                   +9.2 ps               +6.1 ps
Cells after synthesis            66,450                63,502
Flops (spare flops apart)        12,588                12,588
Clock gates (ICG)                67                    67
Placed cells                     75,237                68,586
Standard-cell area               11,093.4 um2          10,518.7 um2
Placed utilization               63.1%                 68.7%
Wire length                      400,605 um            385,218 um
Power, 16x16 workload            80.1 mW (estimate)    79.6 mW (estimate)
Power, idle                      39.4 mW (estimate)    39.1 mW (estimate)
IR drop, VDD and VSS             0.89% and 0.85%       0.96% and 0.96%
SLVT, LVT and RVT                0.0%, 17.9%, 82.1%    0.0%, 20.2%, 79.8%
===============================  ====================  ====================

The placed cells of release 1.5 include its 640 spare cells, which the
standard-cell area leaves out (10,603.9 um2 with them). The worst setup
path of the sign-off at SS lies inside ``u_sad``, from ``sample0[61]``
to ``pair_sum[152]``, and the worst hold path at FF is a register port
input, from ``cfg_addr[5]`` into ``u_cfg_bridge.hold_addr[5]`` (see
`Port budgets and slack`_). Power and IR drop are estimates in both
releases. Placed utilization counts cells, taps and macros over the
core (``utilization_final.rpt`` gives 12,909.5 of 18,802.4 um2), and
the cells and taps take 69.6% of the rows.

The Vt shares are counted over the 68,586 cells of the final netlist,
leaving out taps, fill, decap and the macros. They are 0 SLVT, 13,866
LVT and 54,720 RVT cells. Setup repair uses LVT first at every stage
and left no cone failing, so no cell went to SLVT, and the recovery
after routing moved cells back to RVT where slack allowed. The
specification allows at most 35% SLVT and asks for at least 30% RVT.

Standard-cell area
------------------

Release 1.5 had to place its logic in at most 95% of release 1.4's
standard-cell area, that is 10,538.7 um2 against 11,093.4 um2, with
spare cells, taps and fill left out (the specification, section
Outline). The utilization report of the release 1.5 build
(``utilization_final.rpt``) gives 10,603.9 um2 of cells on the final
layout, of which 85.1 um2 are the spare cells, which leaves 10,518.7 um2
of logic, 20.0 um2 under the target.

The table gives the final cells by kind beside those of release 1.4.
The release 1.5 figures are ``area_kinds.rst`` of the release build
(``make area-kinds`` in its second pass, whose script counts the spare
cells as a kind of their own), and the release 1.4 ones the same count
of its final layout (record "Release 1.5 standard-cell area", section
Area by kind and stage).

=========================  ===========  ===========  ===========  ===========
Kind                       Cells, 1.4   um2, 1.4     Cells, 1.5   um2, 1.5
=========================  ===========  ===========  ===========  ===========
scan flops                 12,588       4,602.5      12,588       4,609.5
logic from synthesis       52,571       5,546.5      50,158       5,396.7
hold buffers               4,432        364.2        1,261        79.8
repair buffers             2,371        177.6        1,773        143.5
logic rebuilt by repair    1,371        157.1        453          50.7
clock tree buffers         701          113.3        637          117.4
scan enable buffers        717          68.0         704          67.0
clock gates                67           33.8         67           34.2
port buffers               392          29.4         261          17.9
tie cells                  27           1.2          44           1.9
placed standard cells      75,237       11,093.4     67,946       10,518.7
spare cells, not counted   none         none         640          85.1
taps, not counted          2,126        62.0         2,006        58.5
macros, not counted        8            2,247.2      8            2,247.2
=========================  ===========  ===========  ===========  ===========

Most of the 574.7 um2 came from the hold buffers (284.4 um2), the logic
from synthesis, which now runs at its highest effort (149.8 um2), and
the logic that repair rebuilt (106.4 um2). Hold repair may use the HB
delay cells and keeps 3 ps over the uncertainty, and the scan chains
are reordered by clock leaf after the tree (see `Scan`_), which took
most of the hold buffers off the scan links. Setup repair now works
only on paths under their margin, and placement buffers the input ports
only. The macro clock pins are clocked earlier than before (see `Clock
gates at the macro clock pins`_), which spares hold buffers on the macro
inputs. The 44 tie cells are the 16 revision ties, one for the write
mask pins of each macro and 20 on other constant inputs. At placement
the logic came to 10,381.9 um2, also within the target.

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
was timed, with the drivers and loads of the specification. It is
written in the SS session after the Liberty model, once the driving
cells are back in force, and the session stops if an input has no
driving cell or an output no load in it. It carries 293
``set_driving_cell`` lines (one for each input bit, clocks included) and
142 loads (one for each output bit), as in release 1.4. Use it to time
the final netlist with the SPEF as a block on its own, under the
conditions of the hand-off timing reports. A flat chip run times the
netlist and SPEF under the chip's own SDC. The block's ports are inner
nets there, and the chip's cells and wires take the place of the
driving cells, loads and port budgets.

With the Liberty models the chip reads neither file. It times the models
under its own SDC, and its real driver of each clock pin is counted once,
because the models were written from ``weaver_dmvr_func_undriven.sdc``.
Do not put the block's ``set_driving_cell`` lines on the model's pins.
The undriven file is handed over so that the chip team can see what the
models were characterized under.

Each port budget in the functional SDC refers to one named register, the
one whose clock arrival lay nearest the mean at SS (see `Clocks`_). The
SPEF was extracted in the SS session, and because one set of RC rules
serves both corners it serves FF too.

The final netlist leaves out the 169,608 fill cells of the layout, which
have no pins. It holds the 2,006 tap cells, which have no Liberty, so a
tool that reads the netlist needs an empty model of
``TAPCELL_ASAP7_75t_R``. It also holds the 640 spare cells with their
open outputs and tied inputs (see `Spare cells`_). The GDS holds each
SRAM as an empty cell named ``fakeregfile_128x64``, and the chip's GDS
merge must put the memory's own layout in its place.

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
Area by kind and unit                       ``build/weaver_dmvr/reports/area_kinds.rst``
Spare groups                                ``build/weaver_dmvr/reports/spares.rpt``
Free tracks at the pin channels             ``build/weaver_dmvr/reports/channel_margin.rpt``
M6 usage over the macro row                 ``build/weaver_dmvr/reports/route_margin.rpt``
Scan chain trace and shift                  ``build/weaver_dmvr/sim/scan/chains.log``, ``shift.log``
Sign-off report                             ``build/signoff/weaver_dmvr/report.json``
==========================================  ===============================================================================

Model check
~~~~~~~~~~~

The model check loads each Liberty model in a top with one instance of
the block, under the functional SDC, and compares the worst slack of
every port group and the least period of each clock with the flat
timing of the routed block at the same corner, without the clock
reconvergence credit of the flat run. Each figure must agree within
5 ps. The top gives the block's clock pins a latency of the chip's own
arrival at the pin less the arrival at the register that the budgets
count from (-282.7 ps to -234.3 ps for ``core_clk`` at SS, early to
late), which is what a chip clock tree does when it balances the
block's insertion delay (see `Clocks`_).

On the release 1.5 build the check failed at both corners. Every other
port group agrees within 1.0 ps at SS and 2.3 ps at FF, and each miss
lies on the safe side, where the model is the more pessimistic:

===============================  =========  =========  =========  =========
Figure                           Corner     Flat       Model      Model less
                                                                  flat
===============================  =========  =========  =========  =========
North inputs, setup              SS         75.06 ps   65.41 ps   -9.65 ps
``core_clk`` least period        SS         809.73 ps  833.00 ps  +23.27 ps
``cfg_clk`` least period         SS         524.79 ps  641.80 ps  +117.01 ps
``cfg_clk`` least period         FF         263.25 ps  276.26 ps  +13.01 ps
===============================  =========  =========  =========  =========

So a chip timed with the models sees 9.7 ps less setup on the north
inputs at SS than the flat block leaves (65.4 ps against 75.1 ps), and
a ``core_clk`` model period equal to the constraint's 833 ps. We have not
traced the cause. Until it is settled, the chip can rely on the models
for every group but the north inputs at SS, and should time those
against the hand-off timing report or with the netlist and SPEF. The
release 1.3 models agreed within 0.54 ps at SS and 0.39 ps at FF, and
the least period within 0.04 ps. The reset pins are not compared,
because their bound ignores clock latency and the models cannot.

Pins and blockages
------------------

The LEF has 435 signal pins and two supply pins, as in release 1.4.
Every signal pin is a small rectangle that touches the die edge
(0.024 x 0.084 um on M5, 0.084 x 0.024 um on M4), and neighbouring pins
stand at a pitch of at least 0.096 um. Positions are pin centres in um
from the lower left corner of the die, read from the LEF of the hand-off
views of each build.

=====  =====  ====  ========================  ====================  ====================
Edge   Layer  Pins  Ports                     Release 1.4           Release 1.5
=====  =====  ====  ========================  ====================  ====================
North  M5     66    ``win0_*``                x 74.988 to 110.796   x 76.716 to 107.340
North  M5     98    ``cmd_*``                 x 131.628 to 170.796  x 122.988 to 162.156
North  M5     66    ``win1_*``                x 191.532 to 227.340  x 177.708 to 208.332
South  M5     66    ``pred_*``                x 132.300 to 181.164  x 112.620 to 150.060
South  M5     34    ``mv_*``                  x 140.460 to 150.252  x 144.780 to 159.852
West   M4     105   clocks, resets,           y 0.780 to 74.796     y 0.780 to 70.476
                    ``cfg_*``, ``scan_*``,
                    ``test_mode``
East   none   0
=====  =====  ====  ========================  ====================  ====================

Each group keeps its edge and its region: the window streams above their
list's banks, the command in the middle of the north edge, prediction
and vectors in the middle of the south edge and the rest on the west
edge. Within those regions every pin has a new position and the order
along each edge is new as well, so the chip must route to this LEF. On
the south edge the two groups now interleave. From the west, 54
``pred_*`` pins (with ``pred_valid`` at x = 114.732 and ``pred_ready``
at 115.116) run from 112.620 to 144.684, then come ``mv_ready`` at
144.780, seven ``pred_data`` bits, ``mv_valid`` at 148.524, five more
``pred_data`` bits up to 150.060, and the 32 ``mv_data`` bits from
152.268 to 159.852.

===============================  ====================  ====================
West pins, y                     Release 1.4           Release 1.5
===============================  ====================  ====================
``scan_in[7:0]``                 0.780 to 1.452        0.780 to 1.452
``cfg_clk``                      17.196                51.372
``cfg_rst_n``                    25.260                42.444
``test_mode``                    25.644                42.156
``core_rst_n``                   26.220                41.676
``core_clk``                     36.876                35.436
``scan_out[7:0]``                36.108 to 37.452      31.500 to 32.556
``scan_en``                      46.284                43.692
``cfg_addr``                     21.228 to 24.012      43.980 to 48.876
``cfg_rdata``                    8.364 to 17.868       50.028 to 62.412
``cfg_req``, ``cfg_ack``,        19.404, 18.924,       45.612, 45.900,
``cfg_we``                       22.668                48.492
``cfg_wdata``                    1.548 to 74.796       1.548 to 70.476
===============================  ====================  ====================

The LEF obstructs every layer from M1 to M9 over the whole outline. The
block routes its signals and clocks on M2 to M7 and its cell rails on
M1, and M8 and M9 carry its power grid, so nothing of the chip may pass
over it. Chip signals between the north and south neighbours and the
chip's own M8 and M9 grid must go around the block, except where the
grid lands on the supply pins from above.

Supply pins
-----------

The block is powered through its M9 straps, which are its supply pins.
In release 1.5 each of VDD and VSS has 13 vertical straps, 1.6 um wide,
at a pitch of 21.6 um. The VSS straps start at x = 5.36 um and the VDD
straps at x = 8.56 um (left edges), so every VDD strap lies 1.6 um east
of a VSS strap, as before. The last VDD strap ends at x = 269.36 um.

=====================  =============================  =============================
Figure                 Release 1.4                    Release 1.5
=====================  =============================  =============================
Straps on each rail    14                             13
Left edges, VSS        5.36 to 286.16 um              5.36 to 264.56 um
Left edges, VDD        8.56 to 289.36 um              8.56 to 267.76 um
Extent, VDD            y 2.151 to 73.449 um           y 2.151 to 69.129 um
Extent, VSS            y 2.151 to 73.449 um           y 2.151 to 69.760 um
=====================  =============================  =============================

The VSS straps of release 1.5 run 0.631 um further north than the VDD
straps, in the layout as in the LEF, where in release 1.4 both ended
0.009 um past the core edge. Both end well inside the die edge at
71.28 um. The grid under the straps is that of release 1.2 to 1.4: the
cell grid has horizontal M8 straps 1.6 um wide and vertical M7 straps,
both at a 10.8 um pitch, M6 straps at 5.4 um, M5 straps at 2.7 um, and
the M1 rails. Over each macro the M5 straps stand at 1.35 um, and two M7
pairs 0.544 um wide at a 5.4 um pitch join the M6 straps to M8 beside
the cell grid's own M7. The specification (section Power grid) gives the
reasons.

The chip grid must connect to all 26 straps. Because the M9 obstruction
covers the whole outline and the straps stop short of the north and
south edges, the chip cannot join them with M9 wires from outside. It
meets them from the layer above (``Pad`` in the ASAP7 technology LEF)
through V9 cuts, with horizontal straps that cross every block strap.
The drop figures below assume every strap is held at the supply, so a
strap that is left unfed or fed through a long path adds drop that
those figures do not contain.

IR drop
-------

The record sign-off run of each build computes the static drop of each
rail from the M9 pin shapes of that rail, held at an ideal 0.70 V and
0 V, at the activity of the 16x16 workload (TT, ``func``). The
specification's limit is 2% of the supply (14 mV at 0.70 V) on each
rail.

=====  ================  ================  ================  ================================================
Rail   Release 1.4       Release 1.5       Left of the 2%    Worst point, release 1.5
=====  ================  ================  ================  ================================================
VDD    6.20 mV (0.89%)   6.75 mV (0.96%)   7.25 mV (1.04%)   read port gate of list 0 window bank 0
                                                             (``g_win_bank[0].u_bank0.u_read_gate.u_icg``)
                                                             at (73.872, 66.69)
VSS    5.93 mV (0.85%)   6.74 mV (0.96%)   7.26 mV (1.04%)   cell ``g_win_bank[0].u_bank0._273_`` of the
                                                             same wrapper at (74.331, 46.44)
=====  ================  ================  ================  ================================================

All the drops in the table are estimates, because they rest on the SRAM
abstract's power. Both worst points of release 1.5 lie at the west end
of the macro band, beside list 0 bank 0. In release 1.4 the worst VDD
point was the read port gate of list 1 bank 1 at (230.202, 71.01) and
the worst VSS point the macro of list 0 bank 2 at (106.672, 56.4). The
block draws about the same power as before (79.6 against 80.1 mW) and
has 13 straps on each rail instead of 14, and the worst drops rose by
0.07 points on VDD and 0.11 points on VSS. No drop was computed for
the workloads of the smaller shapes, which draw less power (see
`Power`_).

Drops add from one level of the hierarchy to the next, so the chip's
limit from its supply to a cell has to be divided between the chip's
grid and the block. The specification gives the block 2% of the supply
measured from its own M9 pins. The block takes 6.75 mV of it on VDD and
6.74 mV on VSS, which leaves about 7.3 mV of the 2% unused on each. The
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
lean to the high side. The 16x16 figure of release 1.5 is that of its
record sign-off run. ``make power-runs`` on the same layout gives one
run for each shape workload (``power_workload``,
``power_workload_16x8``, ``power_workload_8x16`` and
``power_workload_8x8``) and one for the idle window (``power_idle``).
The idle window is 27,300 to 28,900 ns of the 16x16 workload run, after
its last output beat, where the sequencer is idle, no register access
comes and no unit gate or macro port opens while ``core_clk`` runs. Each
run passed its power items with 100% of the pins annotated, the 16x16
run gives the same 79.60 mW as the record sign-off run, and the idle
run also passed its 45 mW goal. The release 1.4 figures come from the
same runs on the release 1.4 ECO layout. The limits are the
specification's (section Power).

=========  ===================  ===================  ==============  ==============  ========  ===============
Workload   Release 1.4          Release 1.5          Standard cells  Standard cells  Limit     Limit, standard
                                                     1.4             1.5                       cells
=========  ===================  ===================  ==============  ==============  ========  ===============
16x16      80.1 mW (estimate)   79.6 mW (estimate)   26.1 mW         25.6 mW         90 mW     27 mW
16x8       75.8 mW (estimate)   75.3 mW (estimate)   24.3 mW         23.8 mW         90 mW     27 mW
8x16       75.3 mW (estimate)   74.8 mW (estimate)   23.6 mW         23.2 mW         90 mW     27 mW
8x8 CUs    71.5 mW (estimate)   71.1 mW (estimate)   22.0 mW         21.6 mW         90 mW     27 mW
Idle       39.4 mW (estimate)   39.1 mW (estimate)   6.4 mW          6.0 mW          45 mW     none
=========  ===================  ===================  ==============  ==============  ========  ===============

Every workload is within its limits. The 16x16 workload still draws the
most, because its interpolation and BDOF run longest for each clock, so
power and IR drop are signed off on it. Its standard cells come to
25.6 mW of the 27 mW, the closest of the limits.

The table below splits the 16x16 run and the idle window by kind, from
the project's power table script, which sums the instance power of a
run (``power/instances.tsv``, tables ``power_workload.rst`` and
``power_idle.rst``). A clock buffer or inverter is any cell that the
clock nets pass through, registers are the flops and latches, and the
ICGs are the 67 clock gates. The macro rows give the Liberty power of
the eight SRAMs and the specification's 4 mW allowance for each.

=============================  ===========  ===========  ===========  ===========
Part (mW)                      16x16, 1.4   16x16, 1.5   Idle, 1.4    Idle, 1.5
=============================  ===========  ===========  ===========  ===========
Clock tree                     4.52         4.61         1.94         1.85
Registers                      12.48        12.77        3.16         3.29
Clock gates (ICG)              0.300        0.315        0.033        0.040
Combinational logic            8.79         7.91         1.24         0.84
Standard cells together        26.10        25.60        6.37         6.02
Eight SRAMs, Liberty power     21.98        22.00        1.03         1.03
Eight SRAMs, 4 mW allowance    32.00        32.00        32.00        32.00
Total                          80.08        79.60        39.40        39.05
=============================  ===========  ===========  ===========  ===========

On the 16x16 workload the combinational logic draws 0.9 mW less than
in release 1.4 and the registers 0.3 mW more, 0.12 mW of it in the 80
spare flops, which are clocked on every edge from the ungated tree. The
spare cells together take 0.20 mW in the 16x16 run and in the idle
window alike (0.08 mW of clock tree and 0.12 mW of registers).

Most of the power is at the macros. Each macro's Liberty view charges
1.345 pJ on every edge of ``rclk`` and of ``wclk``, enabled or not,
which is 3.23 mW a port at 832 ps. With the port gates a macro pin
toggles only in the cycles in which its port is enabled, so the Liberty
power of a macro follows its duty. On the 16x16 workload the six window
bank macros draw 2.88 to 2.91 mW each and the two prediction buffers
2.32 and 2.36 mW (Liberty power, 2.32 to 2.92 mW in release 1.4). In
the idle window no port is enabled and each macro draws only its
0.129 mW of leakage, as before. All of them are estimates.

The macro saving rests on the abstract's clock energy. Its Liberty view
charges the full 1.345 pJ on every clock edge whether the port is
enabled or not, so stopping the clock removes all of it. A compiled
SRAM charges less on an edge with its enable low, so the real saving of
the port gates will be smaller than these figures show. The saving
must be taken again with the memory compiler's views, together with the
other figures listed in `Replacing the SRAM abstract`_. The
standard-cell figures do not depend on the abstract.

Leakage at TT is 1.05 mW in the 16x16 run of the sign-off, most of it
in the SRAMs' Liberty view (estimate). The activity comes from a
simulation without cell delays, so glitch power is left out. At 0.70 V
the 16x16 total is a current of about 114 mA on each rail (estimate),
as in release 1.4. The 16x16 workload takes the same 29.1 us as before
and 2,318 nJ instead of 2,332 nJ.

Clocks
------

The block has its own clock trees, one from ``core_clk`` and one from
``cfg_clk``. The flow's clock report on the final layout of the release
1.5 build (``clock_final.rpt``) gives the late arrival (with the 5% late
derate) of each clock at every register, in the SS and FF scenes of
``func``. The ECO of release 1.4 kept the clock tree of release 1.3 and
hung its two new flops on existing leaves, so the release 1.4 column is
the same report of the release 1.3 build.

=============  ======  =========  ========  ========  ========  ========  ===========
Clock          Corner  Registers  Min       Mean      Max       Spread    Mean, 1.4
=============  ======  =========  ========  ========  ========  ========  ===========
``core_clk``   SS      12,607     276.4 ps  286.7 ps  314.3 ps  37.9 ps   315.6 ps
``core_clk``   FF      12,607     164.1 ps  173.1 ps  189.4 ps  25.3 ps   187.1 ps
``cfg_clk``    SS      61         57.1 ps   57.9 ps   58.5 ps   1.4 ps    56.0 ps
``cfg_clk``    FF      61         33.3 ps   34.1 ps   34.8 ps   1.5 ps    32.9 ps
=============  ======  =========  ========  ========  ========  ========  ===========

The report rounds each figure, so max less min can differ from the
spread by 0.1 ps. The ``core_clk`` registers include the 80 spare flops.
The tree reaches its registers 28.9 ps earlier on average at SS than in
release 1.4, and its spread fell from 77.9 ps to 37.9 ps. The latest
registers at SS are now spare flops (``spare_g12_flop_x2`` at
314.3 ps), because each joins the nearest ungated leaf after the tree
is built (see `Spare cells`_), and the earliest are border samples of
``u_interp1`` (276.4 ps). The sign-off's worst clock slew is also on a
spare flop, 50.9 ps at TT on ``spare_g12_flop_x2`` against a limit of
60 ps (31.4 ps in release 1.4). The tree also drives the 67 clock gates,
reached from 108.2 to 259.1 ps at SS.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The sign-off takes that mean as the
midpoint of the early and late arrival over every register, and checks
that the registers on port paths stay within 5% of the period of it,
which is 41.65 ps for ``core_clk`` and 250 ps for ``cfg_clk``. Its
figures, from the sign-off run of each build, are the ones the chip tree
should balance against.

=============  ======  ============  ==============  =========================  ===========
Clock          Corner  Mean arrival  Port registers  Worst distance from mean   Mean, 1.4
=============  ======  ============  ==============  =========================  ===========
``core_clk``   SS      268.8 ps      370             10.6 ps                    294.9 ps
``core_clk``   TT      201.2 ps      370             10.0 ps                    218.7 ps
``core_clk``   FF      164.4 ps      370             9.0 ps                     176.7 ps
``cfg_clk``    SS      52.4 ps       56              0.8 ps                     51.1 ps
``cfg_clk``    TT      38.6 ps       56              0.8 ps                     37.6 ps
``cfg_clk``    FF      31.2 ps       56              0.8 ps                     30.4 ps
=============  ======  ============  ==============  =========================  ===========

The farthest ``core_clk`` port register at SS is
``u_cfg_bridge.core_rdata[26]``, 10.6 ps after the mean, and at TT and
FF the first stage of the core reset synchronizer. In release 1.4 it
was ``u_out.mv_full`` at every corner, 36.7 ps after the mean at SS. The
mean arrival moved 26.1 ps earlier at SS, and the release 1.4 column
comes from the sign-off of its release build, whose record check found
the record run's figures within tolerance.

For example, a north input with its 400 ps budget may reach the pin
400 ps after the ``core_clk`` edge reaches the block's registers on
average. At SS that is 268.8 + 400 = 668.8 ps after the edge at the
``core_clk`` pin. The chip's tree should therefore treat each clock pin
of the block as a sink with the mean arrival above as its insertion
delay, so that the cache and reconstruction registers on these links
see the edge when the block's port registers do.

Clock gates at the macro clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro clock pin (``rclk`` and ``wclk``) is driven by a clock gate
of its own inside the memory wrapper. The gates are ``u_read_gate`` and
``u_write_gate`` of each wrapper, that is ``g_win_bank[k].u_bank0`` and
``u_bank1`` for the window banks and ``u_pred_bank0`` and
``u_pred_bank1`` for the prediction buffers, 16 gates in all. Each is an
``ICGx3_ASAP7_75t_L``, to which the clock tree stage swaps the wrapper's
``ICGx1``, and each stands beside its macro where placement put it. A
gate opens on the wrapper's registered port enable (``re_q`` or
``we_q``, which the macro samples on the same edge), so the macro is
clocked only in the cycles in which it reads or writes. A window read
enables only the banks that it uses.

The clock tree stage takes the clock input of each port gate off before
the tree is built and then hangs it on the wrapper's ungated part of the
tree. It climbs from the leaf that clocks most of the wrapper's
registers towards the root, and keeps the lowest level at which the
macro pin is clocked at least 50 ps before the mean of the wrapper's
registers at SS, as estimated at that stage (30 ps in release 1.3 and
1.4). The macro inputs have a 50 ps hold time, and their paths from the
wrapper registers have over 100 ps of setup slack, so an early macro
clock costs little and spares hold buffers.

As the chip's clock tree sees them, the gates add nothing at the block's
pins. The block's only clock pins are ``core_clk`` and ``cfg_clk``. The
macro clock pins, the port gates and their enables are inner nets of the
block, and neither the LEF nor the Liberty models show them. What the
gates change inside is the arrival at the macro pins. The clock report
lists the ``rclk`` pins:

=====================  ======  ==========================  ==========================
Macro ``rclk`` pins    Corner  Release 1.4                 Release 1.5
=====================  ======  ==========================  ==========================
8 pins                 SS      255.4 to 316.6 ps, mean     206.3 to 225.5 ps, mean
                               288.4 ps                    216.0 ps
8 pins                 FF      151.9 to 179.2 ps, mean     128.5 to 146.9 ps, mean
                               166.7 ps                    137.7 ps
=====================  ======  ==========================  ==========================

On average the ``rclk`` pins are reached 70.7 ps before the mean
register arrival at SS (27.2 ps in release 1.4). The report lists the
clock gates' own arrivals only for the five earliest and latest of the
67, and does not list the ``wclk`` pins. The read gate of
``u_pred_bank0`` is among the earliest, clocked at 122.6 ps at SS with
its ``rclk`` pin at 206.3 ps, and so is that of
``g_win_bank[2].u_bank0``, at 122.3 ps with its pin at 208.8 ps. A gate
and its short wire therefore add 84 to 87 ps at SS (42 to 44 ps at FF).

``scan_en`` opens every clock gate of the block, the port gates
included, through the gate's test enable. In ``shift`` every macro
is therefore clocked on every edge, and so is every flop of the scan
chains. ``scan_en`` is the only pin that acts on the gates.

Port budgets and slack
----------------------

A budget is the external delay that the block's constraints apply at the
pin, from the clock edge at the block's registers. An input with a
400 ps budget arrives 400 ps after the edge, and an output with a 450 ps
budget must be at the pin 450 ps before the next edge. The budgets are
those of release 1.1 in absolute time, unchanged since. The minimum
external delay is 0 on every port. In the tables, setup slack is what the
block's own paths leave beyond the budget at that corner, and hold slack
is the margin with the chip's delay at 0. A group's figure is the worst
endpoint whose worst path starts or ends at one of the group's ports.
The functional ports are timed in ``func`` and the scan ports in
``shift``.

The figures below are the "Port groups" tables of the hand-off timing
reports of each build (``timing_func_ss.rpt``, ``timing_func_ff.rpt``,
``timing_shift_ss.rpt``, ``timing_shift_ff.rpt``), with the clock
reconvergence credit of the flat run. They are written by the layout
tool's timing engine on the final database with its own extraction, in
the same kind of session that writes the Liberty models and the SPEF,
and they are what the views reproduce. The sign-off times the same
netlist with parasitics that it extracts itself. On release 1.3 its
output figures came out 26 to 43 ps higher at SS than these, so the
chip should integrate against this table.

.. list-table:: Boundary slack in ps, hand-off timing reports, release 1.4 and 1.5
   :header-rows: 1
   :widths: 26 5 7 8 8 8 8 8 8 8 8

   * - Ports
     - Dir
     - Budget
     - Setup SS, 1.4
     - Setup SS, 1.5
     - Setup FF, 1.4
     - Setup FF, 1.5
     - Hold SS, 1.4
     - Hold SS, 1.5
     - Hold FF, 1.4
     - Hold FF, 1.5
   * - North ``cmd_*``, ``win0_*``, ``win1_*`` data and valid
     - in
     - 400
     - +70.1
     - +75.1
     - +246.9
     - +242.7
     - +41.8
     - +63.1
     - +14.2
     - +19.2
   * - North ``cmd_ready``, ``win0_ready``, ``win1_ready``
     - out
     - 400
     - +112.2
     - +192.6
     - +257.6
     - +315.7
     - +142.2
     - +85.3
     - +60.8
     - +39.9
   * - South ``pred_ready``, ``mv_ready``
     - in
     - 450
     - +23.8
     - +28.3
     - +179.5
     - +184.3
     - +67.2
     - +68.0
     - +29.1
     - +24.8
   * - South ``pred_*``, ``mv_*`` data and valid
     - out
     - 450
     - +60.1
     - +98.2
     - +217.4
     - +244.4
     - +88.0
     - +77.4
     - +37.9
     - +34.8
   * - West ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 2,500
     - +2,027.6
     - +2,082.8
     - +2,257.5
     - +2,283.5
     - +50.5
     - +23.6
     - +16.3
     - +4.4
   * - West ``cfg_ack``, ``cfg_rdata``
     - out
     - 2,500
     - +2,281.8
     - +2,298.3
     - +2,383.6
     - +2,391.9
     - +120.3
     - +101.7
     - +51.9
     - +43.2
   * - Scan ``scan_in[7:0]``, in ``shift``
     - in
     - 2,500
     - +7,233.7
     - +7,190.3
     - +7,354.0
     - +7,331.3
     - +56.8
     - +60.4
     - +17.3
     - +19.9
   * - Scan ``scan_out[7:0]``, in ``shift``
     - out
     - 2,500
     - +7,208.5
     - +7,235.0
     - +7,348.0
     - +7,353.3
     - +98.9
     - +87.4
     - +37.6
     - +29.8
   * - Reset ``core_rst_n``, ``cfg_rst_n``, in ``func``
     - in
     - 833 bound
     - +634.1
     - +609.9
     - +738.5
     - +732.1
     - none
     - none
     - none
     - none

The release 1.4 figures come from the same reports of the release 1.4
views. The tightest boundary path is now ``mv_ready``, with 28.3 ps of
setup at SS, against 23.8 ps on ``pred_ready`` in release 1.4. The chip
must not let the south ready inputs run past their 450 ps. The north
inputs come next with 75.1 ps (``win1_valid``), and the south outputs
follow with 98.2 ps (``pred_data[24]``). No boundary path passes through
an SRAM, so none of these figures rests on the abstract. The shift
reports give one group for all eight scan inputs and one for the eight
scan outputs. In ``func`` the scan ports carry no traffic and are held to
400 ps against their chain's clock, so that they are not left
unconstrained. The reset pins are bounded to one core period with no
hold check (see `Resets`_).

The least hold margin at a port is now on the register port. At FF the
path from ``cfg_addr[4]`` into ``u_cfg_bridge.hold_addr[4]`` keeps
4.4 ps with the chip's delay at 0 (16.3 ps on ``cfg_wdata[2]`` in
release 1.4), and ``cfg_wdata[1]`` and ``cfg_addr[5]`` keep 5.9 and
6.0 ps. It is the worst hold path of the whole block in the hand-off
timing. The register port's own requester adds its clock-to-output and
wire, so the margin shrinks only by however much earlier than the
block's ``cfg_clk`` registers the requester is clocked. The north
inputs keep 19.2 ps of hold at FF (``win0_data[57]``), on the same
terms for the cache's registers.

The hand-off SDC counts the ``core_clk`` budgets from
``u_interp0.g_lane[0].u_lane.h_centre4[0]`` (240.3 ps early and 286.9 ps
late at SS) and the ``cfg_clk`` budgets from
``u_cfg_bridge.cfg_rdata[14]`` (48.0 and 57.9 ps). In release 1.4 these
were ``u_interp0.g_border_slot[1].store[82]`` (266.9 and 316.5 ps) and
``u_cfg_bridge.cfg_rdata[23]``. The reports print each group without
the reconvergence credit too, where the outputs are 5 to 14 ps lower
(south outputs +84.3 ps at SS setup).

The sign-off's own worst slacks over all endpoints, from ``report.json``
of each sign-off run, are these:

=========  ===========  ===========  ===========  ===========
Scene      Setup, 1.4   Setup, 1.5   Hold, 1.4    Hold, 1.5
=========  ===========  ===========  ===========  ===========
func SS    +25.9 ps     +28.5 ps     +29.6 ps     +26.3 ps
func TT    +132.9 ps    +134.2 ps    +20.4 ps     +12.6 ps
func FF    +183.2 ps    +185.3 ps    +9.2 ps      +6.1 ps
shift SS   +6,714.7 ps  +6,730.1 ps  +29.6 ps     +26.3 ps
shift TT   +6,968.1 ps  +6,976.8 ps  +20.4 ps     +12.6 ps
shift FF   +7,106.4 ps  +7,112.2 ps  +9.2 ps      +6.1 ps
=========  ===========  ===========  ===========  ===========

The release 1.4 figures are those of the sign-off of its release build,
the same as its record run within the record check's tolerance. The
sign-off counts the ``core_clk`` budgets from ``u_seq.entry1[32]`` and
the ``cfg_clk`` budgets from ``u_cfg_bridge.cfg_rdata[29]``, the
registers nearest the mean in its own timing. Its worst hold at FF is
also the register port, from ``cfg_addr[5]`` into
``u_cfg_bridge.hold_addr[5]``, with 6.1 ps.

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

Both clocks must run while either reset is held. Outside reset,
``cfg_clk`` may stop between accesses, and ``core_clk`` while STATUS
reads idle and no register access is in flight.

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
``cfg_clk`` cycle after either reset ends completes normally, exactly
once.

In ``func`` the block bounds every path from each reset pin to one
``core_clk`` period. The hand-off timing of the release 1.5 build leaves
609.9 ps at SS on ``core_rst_n``, the worse of the two pins, into the
first synchronizer stage, so the chip's reset network needs no timing
to the clocks. With ``test_mode`` at 1 the pins bypass the
synchronizers, and in ``shift`` the two resets are timed as ordinary
inputs of their own clocks with the 2.5 ns budget. Each bypass is built
from two kit cells in ``reset_sync`` that synthesis keeps, so that with
``test_mode`` at 0 no path from the pin reaches the reset registers past
the synchronizer. In the release 1.5 netlist these are an ``INVx1`` and
an ``AO22x1`` for each reset pin, as before.

Scan
----

Full scan uses eight chains with no chain that mixes clocks. The lengths
and polarities below are those that the chain trace of the project's
scan script (the first step of ``make scan-sim``) finds in the hand-off
netlist of each build. In the release 1.5 build the shift simulation,
the second step, passed 400 bits through every chain with no mismatch
(``sim/scan/shift.log``). The release 1.4 figures are the same trace of
the release 1.4 netlist.

=====  ================================  ============  ======  =========  ===================
Chain  Pins                              Clock         Flops   Polarity   Release 1.4
=====  ================================  ============  ======  =========  ===================
0      ``scan_in[0]``, ``scan_out[0]``   ``core_clk``  1,801   inverted   1,789, inverted
1      ``scan_in[1]``, ``scan_out[1]``   ``core_clk``  1,800   plain      1,790, plain
2      ``scan_in[2]``, ``scan_out[2]``   ``core_clk``  1,801   inverted   1,790, plain
3      ``scan_in[3]``, ``scan_out[3]``   ``core_clk``  1,801   inverted   1,791, inverted
4      ``scan_in[4]``, ``scan_out[4]``   ``core_clk``  1,803   inverted   1,789, inverted
5      ``scan_in[5]``, ``scan_out[5]``   ``core_clk``  1,800   plain      1,789, inverted
6      ``scan_in[6]``, ``scan_out[6]``   ``core_clk``  1,801   inverted   1,789, inverted
7      ``scan_in[7]``, ``scan_out[7]``   ``cfg_clk``   61      inverted   61, inverted
=====  ================================  ============  ======  =========  ===================

All 12,668 flops are on a chain: the 12,588 of the design and the 80
spare flops, which sit on chains 0, 1, 3, 4 and 6 (see `Spare cells`_).
An ASAP7 scan flop has only a QN output, so every stage inverts, and a
chain returns the complement of the bits shifted in when the inversions
along it are odd in number. Every core chain changed its length, and
chains 2 and 5 changed their polarity, so the chip's test program must
take the whole table. The order within each chain is new as well. The
clock tree stage reorders every chain by clock leaf after the tree is
built (``flow/scan_reorder.tcl``), keeping its flops, its length and its
polarity as stitched, so that few scan links cross from one leaf to
another and need hold buffers. In the release build the leaf changes
along the core chains fell from 574 to 893 a chain to 110 to 150, by
the log of the clock tree stage.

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

Release 1.5 carries groups of spare cells, so that a late logic fix can
be made in the metal layers alone. The groups are placed and fixed in
the floorplan stage (``flow/spares.tcl``, after the taps and the power
grid), so every later placement works around them. Their places come
from a grid over the core whose pitch is about 22 by 18 um (the spare
settings in ``flow/settings.tcl``). Each grid point takes a group in the
nearest free stretch of row within 5 um of it, and a point under the
macro row or in a pin channel with no such stretch gets no group. No
point of the rows may lie more than 25 um from a group's centre.

On the release 1.5 outline the grid has 13 by 4 points, 21.60 by
16.74 um apart, and 40 groups stand on it, since 12 points lie under
the macros or in the channels. The farthest point of the rows lies
21.17 um from a group, at (123.12, 52.24), by the floorplan log of the
release build. The 640 spare cells, 0.9% of the 68,586 placed standard
cells, take 85.1 um2 and are left out of the cell area that the target
counts.

A group is one row of 16 abutted LVT cells, 7.884 um long, so that a
fix can meet timing on a path with little slack. Its cells are named
``spare_<group>_<cell>`` (``spare_g07_nand2_x1``) and its tie nets
``spare_<group>_high`` and ``spare_<group>_low``. Every gate input is
tied to its own group's ties and every gate output is left open.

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

The spare flops are clocked from the ungated ``core_clk`` tree. The
clock tree stage takes them off ``core_clk`` before the tree is built,
so that they do not pull the tree later, and then hangs each on the
nearest leaf buffer that clocks ``core_clk`` registers through no gate
(one of 85 such leaves in the release build). Scan stitching puts
them on the core chains by place like every other ``core_clk`` flop,
and the reordering by clock leaf keeps them there. With D tied low they
load 0 on every functional clock, so they are known after reset, and
the shift tests them. A fix that uses one rewires only its D and the
loads of its QN, and its chain link stays.

The table gives each group's centre (x) and the bottom edge of its row
(y) in um, each flop's chain and its position counted from
``scan_in``, and the buffers between the flop and the ``core_clk`` port.
It is ``spares.rpt`` of the release build, which ``make spare-table``
writes from ``final.odb`` with ``scripts/spare_table.tcl``, and a copy of
it is kept as `spares.rpt <spares.rpt>`_. Groups g26 to g39 stand in the
two northern grid rows, where only the core's ends and the middle gap
of the macro row have rows. A fix takes the group nearest to the logic
that it changes.

=====  ========  ========  =================  =================  ======
Group  x (um)    y (um)    ``flop_x1``        ``flop_x2``        Stages
=====  ========  ========  =================  =================  ======
g00    12.960    10.260    chain 0, 91        chain 0, 92        8
g01    34.560    10.260    chain 0, 102       chain 0, 109       8
g02    56.160    10.260    chain 0, 165       chain 0, 1,638     8
g03    77.760    10.530    chain 1, 1,534     chain 1, 1,533     8
g04    99.360    10.260    chain 0, 1,472     chain 0, 1,473     8
g05    120.960   10.260    chain 0, 457       chain 0, 464       8
g06    142.560   10.260    chain 0, 543       chain 0, 544       8
g07    164.160   10.260    chain 0, 1,244     chain 0, 1,245     8
g08    185.760   10.260    chain 0, 599       chain 0, 600       8
g09    207.360   10.260    chain 0, 651       chain 0, 652       8
g10    228.960   10.530    chain 1, 992       chain 1, 991       8
g11    250.560   10.260    chain 0, 714       chain 0, 715       8
g12    272.160   10.260    chain 0, 716       chain 0, 717       8
g13    12.960    27.000    chain 3, 1,789     chain 3, 1,788     9
g14    34.560    27.000    chain 3, 1,709     chain 3, 1,708     8
g15    56.160    27.000    chain 3, 1,546     chain 3, 1,545     7
g16    77.760    27.270    chain 3, 1,544     chain 3, 1,543     7
g17    99.360    27.000    chain 3, 1,476     chain 3, 1,475     8
g18    120.960   27.000    chain 3, 1,373     chain 3, 1,371     8
g19    142.560   27.000    chain 3, 1,343     chain 3, 1,339     8
g20    164.160   27.000    chain 3, 1,278     chain 3, 1,276     8
g21    185.760   27.000    chain 3, 1,159     chain 3, 1,158     8
g22    207.360   27.000    chain 3, 1,079     chain 3, 1,077     8
g23    228.960   27.270    chain 3, 666       chain 3, 665       8
g24    250.560   27.000    chain 3, 930       chain 3, 929       8
g25    272.160   27.000    chain 3, 928       chain 3, 927       8
g26    12.960    43.740    chain 4, 5         chain 4, 6         9
g27    34.560    43.740    chain 4, 153       chain 4, 154       8
g28    56.160    43.740    chain 4, 330       chain 4, 331       7
g29    142.560   43.740    chain 4, 482       chain 4, 484       8
g30    228.960   43.740    chain 4, 769       chain 4, 770       8
g31    250.560   43.740    chain 4, 771       chain 4, 772       8
g32    272.160   43.740    chain 4, 775       chain 4, 776       8
g33    12.960    60.480    chain 6, 1,789     chain 6, 1,788     9
g34    34.560    60.480    chain 6, 1,787     chain 6, 291       9, 7
g35    56.160    60.480    chain 6, 290       chain 6, 289       7
g36    142.560   60.480    chain 6, 1,336     chain 6, 1,327     8
g37    228.960   60.480    chain 6, 1,172     chain 6, 1,171     8
g38    250.560   60.480    chain 6, 1,170     chain 6, 1,169     8
g39    272.160   60.480    chain 6, 1,168     chain 6, 1,167     8
=====  ========  ========  =================  =================  ======

The flow keeps the groups as placed. Every spare cell is fixed. The
gates, the ties and the two tie nets are ``dont_touch``, so repair
neither resizes, buffers nor splits them. The flops cannot be
``dont_touch``, because the clock tree stage must reconnect their
clock pins, and they rely on their fixed places, since Vt repair and
recovery leave every cell on a clock net as it is. Scan stitching keeps
the spare buffers although they drive nothing, and Vt recovery leaves
the spare gates LVT.

These checks hold the spare rules. Each one has a bad copy in its
test target that it must refuse. ``make signoff`` runs ``spare-table``
and its test on the release layout, and ``make ci`` runs the other two.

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

In the release build ``make spare-table`` found all 40 groups with
their masters, fixed, abutted in one row and with both flops on a core
chain, and its test refused the swapped and the moved cell. The worst
distance of 31.8 um in the second row of the table is that of the bad
copy on the release 1.4 outline, where the check was written.

Revision tie cells
------------------

The revision field of ID (bits 15:0, revision 3) comes from sixteen kit
tie cells, one for each bit, a TIEHI for a 1 and a TIELO for a 0
(``tie_bits`` in ``cfg_regs``, see the microarchitecture, section
Registers). Synthesis keeps each cell and its net into the read
mux, so a metal fix can change the revision by moving one connection
for each bit that changes, to a tie cell of the other value. Every tie
drives exactly one pin. The cells are ``u_cfg_regs.u_revision.g_bit[i]``
followed by ``.g_high.u_tie`` or ``.g_low.u_tie``, and their places are
the lower left corners in ``final.def`` of the release build.

=====  =====  ===========================  ================  ===========================
Bit    Value  Cell                         Place (um)        Drives
=====  =====  ===========================  ================  ===========================
0      1      ``g_bit[0].g_high.u_tie``    (9.180, 49.950)   ``u_cfg_regs._1021_/B1``
1      1      ``g_bit[1].g_high.u_tie``    (9.882, 51.840)   ``u_cfg_regs._1024_/B1``
2      0      ``g_bit[2].g_low.u_tie``     (9.990, 49.680)   ``u_cfg_regs._1025_/A3``
3      0      ``g_bit[3].g_low.u_tie``     (14.040, 52.650)  ``u_cfg_regs._1140_/A1``
4      0      ``g_bit[4].g_low.u_tie``     (14.148, 53.460)  ``u_cfg_regs._1143_/A1``
5      0      ``g_bit[5].g_low.u_tie``     (14.202, 54.000)  ``u_cfg_regs._1146_/A1``
6      0      ``g_bit[6].g_low.u_tie``     (14.148, 55.350)  ``u_cfg_regs._1149_/A1``
7      0      ``g_bit[7].g_low.u_tie``     (14.310, 55.620)  ``u_cfg_regs._1152_/A1``
8      0      ``g_bit[8].g_low.u_tie``     (13.176, 58.590)  ``u_cfg_regs._1155_/A1``
9      0      ``g_bit[9].g_low.u_tie``     (13.122, 58.860)  ``u_cfg_regs._1158_/A1``
10     0      ``g_bit[10].g_low.u_tie``    (12.798, 60.210)  ``u_cfg_regs._1161_/A1``
11     0      ``g_bit[11].g_low.u_tie``    (13.338, 59.940)  ``u_cfg_regs._1164_/A1``
12     0      ``g_bit[12].g_low.u_tie``    (13.662, 57.510)  ``u_cfg_regs._1167_/A1``
13     0      ``g_bit[13].g_low.u_tie``    (13.770, 56.970)  ``u_cfg_regs._1170_/A1``
14     0      ``g_bit[14].g_low.u_tie``    (13.986, 55.890)  ``u_cfg_regs._1173_/A1``
15     0      ``g_bit[15].g_low.u_tie``    (13.986, 56.700)  ``u_cfg_regs._1176_/A1``
=====  =====  ===========================  ================  ===========================

All sixteen are RVT (``_ASAP7_75t_R``) and stand near the west end of the
core, beside the register port logic. For example, revision 4 takes the
input of bit 2 (``u_cfg_regs._1025_/A3``) off its TIELO and onto a
TIEHI, such as that of bit 0, which stands within 1 um, and the inputs
of bits 0 and 1 onto a TIELO. Spare groups g26 (12.96, 43.74) and g33
(12.96, 60.48) stand just south and north of the ties, should a fix need
other cells.

The check of ``scripts/revision_ties.py`` (``make revision-ties``, which
``make signoff`` runs on the hand-off netlist) passes on the hand-off
netlist of the release build. It finds sixteen tie cells of their own,
each of the revision's value and each reaching the D pin of its own
``u_cfg_regs.acc_rdata`` flop. A metal fix of the revision has not been
made or checked on this layout.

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
steady state. The figures below come from the bench run of the sign-off
of each build (RTL at LANES = 2), and the targets are the
specification's (section Throughput).

=========  ==================  ===========  ===========  ======  ==============================
Shape      Unit                Release 1.4  Release 1.5  Target  Figure
=========  ==================  ===========  ===========  ======  ==============================
16x16      cycles a subblock   310          310          512     ``cycles_per_subblock``
16x8       cycles a subblock   198.8        198.8        256     ``cycles_per_subblock_16x8``
8x16       cycles a subblock   170.0        170.0        256     ``cycles_per_subblock_8x16``
8x8 CU     cycles a CU         81.0         81.0         128     ``cycles_per_cu_8x8``
=========  ==================  ===========  ===========  ======  ==============================

Release 1.5 changes no cycle, so its rates are those of release 1.4.
Every shape takes two cycles more than in release 1.1, which are the
product registers of the interpolation lanes. In time the rates are
258 ns a 16x16 subblock at 833 ps.
The smaller shapes load the north ports harder. At these rates each list
takes a 135-word window every 310 cycles for 16x16 (44% of the cycles),
95 words every 198.8 cycles for 16x8 (48%), 108 every 170 for 8x16
(64%) and 76 every 81 for 8x8 CUs (94%). To keep a run of 8x8 CUs at
that rate, the cache must send both window streams almost without gaps
and a command every 81 cycles.

Moving from release 1.4
-----------------------

Release 1.5 takes the place of release 1.4 with the same ports, the
same function, cycle behaviour and register map, the same period and
the same edges for each interface. The testbench of release 1.4, with
its freeze tests, passes on the release 1.5 RTL in the bench run of the
record sign-off (16 of 16 runs), and on the synthesized and final
netlists in its gate-level simulation. The block is a new layout, so
everything physical is new. The chip must take the new views, route to
the new pin and strap positions, balance its tree against the new mean
arrival and load the new scan chains into its test program.

=======================================  ===========================  ===================================
Item                                     Release 1.4                  Release 1.5
=======================================  ===========================  ===================================
Die                                      302.4 x 75.6 um              285.12 x 71.28 um
Signal pins                              435 on the same edges and    new positions and a new order
                                         layers                       within the same regions
``core_clk`` and ``cfg_clk`` pins, y     36.876 and 17.196            35.436 and 51.372
Supply straps on M9                      14 on each rail, y 2.151     13 on each rail, y 2.151 to
                                         to 73.449                    69.129 (VDD) and 69.760 (VSS)
Mean ``core_clk`` arrival at SS          294.9 ps                     268.8 ps
Farthest port register from the mean     36.7 ps                      10.6 ps
Tightest boundary setup at SS            23.8 ps (``pred_ready``)     28.3 ps (``mv_ready``)
Register port input hold at FF           16.3 ps                      4.4 ps (``cfg_addr[4]``)
Power, 16x16 workload                    80.1 mW (estimate)           79.6 mW (estimate)
IR drop in the block, VDD and VSS        0.89%, 0.85% (estimate)      0.96%, 0.96% (estimate)
Scan chains                              1,789 to 1,791 and 61        1,800 to 1,803 and 61 flops, chains
                                         flops                        2 and 5 changed polarity
Timing models, LEF, netlist, SPEF, GDS   release 1.4 views            release 1.5 views, to be read again
Spare cells                              none                         40 groups of 16 cells
ID revision                              3, folded in logic           3, from sixteen kept tie cells
Register map and ID value                0x574D0003                   unchanged
=======================================  ===========================  ===================================

The pins and supply straps are in `Pins and blockages`_ and `Supply
pins`_, the clock arrival in `Clocks`_, the port slacks in `Port
budgets and slack`_ and the chains in `Scan`_. The timing models must
be read again from the release 1.5 views, and their model check
failed on four figures, each on the safe side (see `Model check`_).
The chip should time the north inputs at SS against the hand-off report
or the netlist and SPEF until that is settled. The register port keeps
4.4 ps of hold at FF with the chip's delay at 0.

The spare cells and the revision tie cells change nothing for the chip
today. They are there so that a later logic fix of the block, or a
change of its ID revision, can be made in the metal layers alone,
without new base layers. The register map, the ID value (0x574D0003),
the freeze bit and every port's behaviour are those of release 1.4, and
a decoder that works with release 1.4 needs no change.

Earlier releases
----------------

A chip that still uses an earlier release takes the changes of each
later release up to release 1.4, and then those of `Moving from release
1.4`_. The run records in ``runs/`` keep the full figures of every
release.

Release 1.4
~~~~~~~~~~~

Release 1.4 added the counter freeze bit and ID revision 3 as an ECO on
the release 1.3 layout of ``5103639``. ``make signoff`` at ``2ae3f25``
rebuilt that layout and built the ECO on it into ``build/eco/views/``.
The ECO added 606 cells and removed 565 around the register map, and
moved or resized none of the others. Ports, pins, pin order, supply
pins, outline and clock tree stayed those of release 1.3, and the clock
arrival and port budgets moved by less than 0.3 ps. Its record sign-off
run ended in ``SIGNOFF PASS`` (29 checks) with +25.9 ps of setup at SS
and +9.2 ps of hold at FF. Each new flop joined the nearest scan chain
of its own clock, so chain 1 (``u_cfg_regs.freeze``) became 1,790 flops
and plain, and chain 7 (``u_cfg_bridge.hold_wdata[2]``) 61 flops and
inverted. A decoder that uses release 1.3 needs no change, and one that
reads the counters as a snapshot sets freeze first.

Release 1.3
~~~~~~~~~~~

Release 1.3 kept the outline, ports, supply pins, period and cycle
behaviour of release 1.2 and added clock gates at the macro clock pins,
on the wrapper registers and on the register groups that load rarely.
The 16x16 workload fell from 115.6 to 80.1 mW and the idle window from
94.9 to 39.4 mW (estimates). The chip saw a later clock (mean
``core_clk`` arrival at SS 294.9 ps against 270.3 ps), six of the eight
chains inverted where none had been, and south and west pins moved
within their edge regions. The register map did not change.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the 1.2 GHz grade (833 ps, against 1,000 ps for release
1.1), with the outline, ports, supply pins and north pins of release
1.1. The registers added for the shorter period change the cycle
behaviour at the ports in three ways:

* While both slots of a list are full, the window writer still takes one
  more word, which waits in its input register until a slot is free. The
  interface specification (section Valid/ready links) gives the deadlock
  rule for the cache with this word counted.
* STATUS reads idle one cycle later after a command is accepted, because
  the command passes an input register on its way to the FIFO.
* When ``pred_ready`` falls the block holds up to three beats (two in
  release 1.1), one in the output register and two in the queue behind
  it, and they leave back to back when it rises.

Responses can come a few cycles later where a register was added, but
never in another order or with other content. Every shape takes two
cycles more than in release 1.1 (see `Throughput by shape`_). The
release 1.1 testbench passes unchanged on the release 1.2 RTL. Release
1.1, at commit ``3ea73cb``, stays the 1.0 GHz bin and still builds from
its own checkout.

Release 1.0 to 1.1
~~~~~~~~~~~~~~~~~~

Release 1.1 added the CUs with a side of 8. Every release 1.0 command
and window stream gives the same output beats in every later release,
because the new command bits and window flags are 0 in it. The
testbench runs of release 1.0 pass unchanged on the release 1.3 RTL,
except for the ID value, in the bench run of its record sign-off. A
decoder that sends the new CUs must change the following.

==========================  =============================================================
Item                        From release 1.1
==========================  =============================================================
Command bit 87              1 for a CU width of 8, with the width code (bits 73:72) at 0
Command bit 88              1 for a CU height of 8, with the height code (bits 75:74) at 0
Window word 0, bit 62       1 for a subblock 8 wide, and 0 on every other word
Window word 0, bit 61       1 for a subblock 8 tall, and 0 on every other word
Window length               135, 95, 108 or 76 words by shape (see `Window streams by
                            shape`_)
ID register                 revision 2 in release 1.1 to 1.3 and revision 3 from release
                            1.4 (0x574D0003), where release 1.0 read 0x574D0001
STATUS bit 1 (error)        also set by a window whose flags differ from its command, and
                            by a command that sets bit 87 or 88 with a non-zero size code
                            on that side
==========================  =============================================================

Software that checks the ID must accept the revision of the release it
runs on. The error bit no longer means a framing error only, and the
block does not record which of the three causes set it. A command with
bit 87 or 88 and a non-zero size code is still predicted, with a side
of 8.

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

* power, 54.0 mW of the 79.6 mW in the SRAMs on the 16x16 workload
  (22.0 mW of Liberty power and the specification's 4 mW each), and
  33.0 mW of the 39.1 mW in idle
* the saving of the macro port gates, which rests on the abstract's
  Liberty view charging 1.345 pJ on every clock edge, enabled or not
  (see `Power`_)
* IR drop, 0.96% on VDD and on VSS, whose worst points lie beside the
  wrapper of list 0 window bank 0
* timing of paths into and out of the macros, which use the typical view
  with a 10% derate in both SDCs

The port budgets and slacks, the scan figures and the worst internal
setup path (+23.3 ps at SS in the hand-off timing, inside
``u_bilinear0`` from ``horizontal[43]`` to ``bil_data[48]``) do not pass
through a macro, because each macro has a register on every input and
on its read data. The clock insertion delays depend on the macros only
through the load of their clock pins on the port gates. DRC and LVS took
the SRAMs as black boxes, checked at their LEF pins.

When the memory compiler's LEF, Liberty and GDS replace the abstract,
the whole ``make signoff`` must be run again, from synthesis through the
layout and the hand-off views to the whole sign-off. A change of outline
or pins moves the macro row and its pin channels, and a change of clock
pin load changes the trees. Even with a matching LEF, timing, power, IR
drop, DRC and LVS must be repeated with the real views, and the views
and every figure in these notes taken again. The power of every shape
workload and of the idle window is among them, and with it the saving
of the macro port gates, since a compiled macro charges less on a clock
edge with its port disabled than the abstract does. The specification's
4 mW a macro and the 10% macro derate both stand in for the missing
views and are revisited at the same time. The grid over the macro row
was sized for about 10.6 mW a macro at 1.2 GHz, so if a compiled macro
draws much more, that grid is the first place to look.

The pin channels of release 1.5 are half as wide as before (5.184 um,
against 10.368 um), so a compiled macro with more pins or pins in other
places may need them wider again. The channel report of the release
build (``channel_margin.rpt``, at global route) leaves at least 40 free
M3 tracks, 35 of M5 and 50 of M7 at the mouth of every channel, against
a rule of two of each. The route margin report (``route_margin.rpt``)
leaves at least one free M6 track on every edge over the macro row,
88.9% at most (8 wires on 9 tracks over six of the eight macros), and
M7 over the macros at most 55.6% used. A compiled macro that needs more
wires across the row may still have to take them to M7 (record "Routing
margin over the macro row", section Release 1.2).

Not covered
-----------

* The Liberty models are compared with the flat timing at the worst port
  of each group only, in ``func``, at SS and FF, and on release 1.5 the
  comparison failed on four figures (see `Model check`_). There is no
  model for ``shift`` or TT.
* The sign-off DRC ran on 47 of the die's 232 windows of 10 um, and LVS
  traced metal and vias to the cell pins without device extraction,
  since ASAP7 has no LVS deck.
* The sign-off's comparison with the RTL proved the next state of
  11,121 of 12,753 registers, and took the rest on 64 random runs of
  20,000 cycles with no difference.
* Scan capture and test patterns are not simulated, only the shift (see
  `Scan`_).
* IR drop was computed over the 16x16 workload only, and the
  throughput figures come from the simulation of the RTL.
* Every power and IR figure rests on the SRAM abstract, and the saving
  of the macro port gates has not been taken with a compiled memory's
  power view.
* The clock report lists the macro ``rclk`` pins only and the clock
  gates only at the extremes, so the arrival at each ``wclk`` pin and
  the delay of each port gate but two are not given here.
* No spare cell has been used and no metal fix, of the logic or of the
  ID revision, has been made or checked on the release 1.5 layout.
* The order and positions of the pins along each edge were not held to
  those of release 1.4, and nothing checks them against it.
