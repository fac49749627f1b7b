Integration
===========

``weaver_dmvr`` is handed over as a hard block of 302.4 x 75.6 um, one
for each of the four decoding pipes. It sits between the reference cache
on its north edge and reconstruction on its south edge, and takes its
clocks, resets, register port and scan chains on the west edge. The
east edge has no pins. Inside, the eight ``fakeregfile_128x64`` SRAMs
stand in one row along the north edge and the standard cells fill the
rest of the core. Release 1.2 is the 1.2 GHz speed grade. It runs
``core_clk`` at 833 ps, closed at SS (0.63 V, 100 C), and ``cfg_clk`` at
200 MHz, and the two clocks are asynchronous. Its function is that of
release 1.1, which takes every bi-predicted luma CU whose sides are both
8 or more. Release 1.1, at commit ``3ea73cb``, is the 1.0 GHz bin and
still builds from its own checkout.

Every figure in these notes comes from the release 1.2 build unless it
is marked as release 1.1's. That is the layout of commit ``15e2206``
built from synthesis through the hand-off views, and the whole sign-off
run on it, which ended in ``SIGNOFF PASS`` (28 checks passed, six not
applicable). The figures are taken from the flow's own reports, from the
hand-off reports, or from that sign-off run, and each section names its
source. Figures that rest on the SRAM abstract, which has a typical view
only, are marked as estimates. The release 1.1 figures given beside
them come from the release 1.1 build, the layout of commit ``8ad7a97``,
to which ``3ea73cb`` adds only records. A clean checkout of commit
``e6e1a9f`` rebuilt the same layout (its DEF is the same file) and passed
``make signoff``, with the shift simulation of every scan chain, and
``--release``. Its hand-off netlist leaves out the fill cells, which the
record build's netlist still held. The power of the three smaller shape workloads was taken
on a trial layout of the same RTL with the older cell grid (see
`Power`_).

Build figures
-------------

The table compares the release 1.2 build with the release 1.1 build.
The timing, size, power and IR figures come from the sign-off run, and
the Vt shares from ``vt_share.rpt`` of the hand-off views (release 1.1's
from its sign-off record, `release_1_1 <../runs/release_1_1.rst>`_).

===============================  ====================  ==============================
Figure                           Release 1.1           Release 1.2
===============================  ====================  ==============================
``core_clk`` period              1,000 ps              833 ps
Worst setup, ``func`` at SS      +34.9 ps              +29.9 ps
Worst hold, FF                   +10.4 ps              +12.0 ps
Cells after synthesis            58,509                66,408
Flops                            10,821                12,564
Placed cells                     63,988                73,003
Placed utilization               56.2%                 62.2%
Wire length                      375,320 um            394,320 um
Power, 16x16 workload            98.9 mW (estimate)    115.6 mW (estimate)
IR drop, VDD and VSS             1.77% and 1.86%       1.09% and 1.31%
SLVT, LVT and RVT                2.4%, 9.4%, 88.2%     0.0%, 18.3%, 81.7%
===============================  ====================  ==============================

The worst setup path of release 1.2 lies inside BDOF
(``u_bdof.capture0[54]`` to ``u_bdof.center_level[3][13]``), and so
does the worst hold path at FF (``u_bdof.term[87]`` into the scan input
of ``u_bdof.term[85]``). Power and IR drop are estimates in both
releases. Placed utilization counts cells, taps and macros
over the core (``utilization_final.rpt`` gives 13,211 of 21,247 um2).
The cell area grows from 9,625 to 10,902 um2 in the same outline.

The Vt shares are counted over the 73,003 cells of the final netlist,
leaving out taps, fill, decap and the macros. They are 0 SLVT, 13,394
LVT and 59,609 RVT cells. Setup repair used LVT first at every stage,
and no cone was left failing, so no cell went to SLVT (the Vt recovery
report shows none before recovery either). The recovery after routing
then moved cells back to RVT where slack allowed. The specification
allows at most 35% SLVT and asks for at least 30% RVT.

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

The release 1.2 views are the first whose ``weaver_dmvr_func.sdc``
carries the drivers, with 293 ``set_driving_cell`` lines (one for each
input bit, clocks included) and 142 loads (one for each output bit). The
functional SDC of the release 1.1 build has none.

Each port budget in the functional SDC refers to one named register, the
one whose clock arrival lay nearest the mean at SS (see `Clocks`_). The
SPEF was extracted in the SS session, and because one set of RC rules
serves both corners it serves FF too.

The final netlist leaves out the 219,138 fill cells of the layout. Up to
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
check run on the release 1.2 build agreed within 0.81 ps at SS (the
north outputs' setup) and 0.90 ps at FF (the scan outputs' setup), and
the least register-to-register period within 0.01 ps (807.97 ps for
``core_clk`` at SS). To get there the top gives the block's clock pins a
latency of the chip's own arrival at the pin less the arrival at the
register that the budgets count from (about -274 ps early and -230 ps
late for ``core_clk`` at SS). This is what a chip clock tree does when it
balances the block's insertion delay, as described in `Clocks`_. Without
it every port group is off by about the insertion delay. The output
slacks of a model are lower than the flat ones by the clock reconvergence
credit of the flat run, which is on the safe side. On the release 1.2
build that credit is at most 17.8 ps at SS (north outputs, setup) and
10.9 ps at FF (north and south outputs, hold). The reset pins are not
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
South  M5     4     ``pred_data[63:60]``      x 127.596 to 127.980
South  M5     34    ``mv_*``                  x 129.612 to 150.924
South  M5     62    other ``pred_*``          x 175.020 to 181.164
West   M4     105   clocks, resets,           y 0.780 to 74.796
                    ``cfg_*``, ``scan_*``,
                    ``test_mode``
East   none   0
=====  =====  ====  ========================  ====================================

Positions are pin centres from the LEF of the hand-off views of the
release 1.2 build. That is 230 pins on the north edge, 100 on the south
edge and 105 on the west edge. The north pins stand where they stood in
release 1.1, while the south pins and several west pins moved within
their edge regions. Note that the ``mv_*`` pins now lie between two
groups of ``pred_*`` pins. Bits 63 to 60 of ``pred_data`` are west of
them, and the other 62 ``pred_*`` pins, ``pred_valid`` and
``pred_ready`` among them, are east of them. On the
west edge ``cfg_clk`` is at y = 19.596, ``cfg_rst_n`` at 28.140,
``test_mode`` at 28.428, ``core_rst_n`` at 28.812, ``core_clk`` at
41.772, ``scan_in`` at the south end (0.780 to 1.452), ``scan_out`` from
31.404 to 32.364 and ``scan_en`` at 37.932.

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
release 1.1.

Under them the block's own grid changed for release 1.2. The cell grid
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

The sign-off run on the release 1.2 build computes the static drop of
each rail from the 14 M9 pin shapes of that rail, held at an ideal
0.70 V and 0 V, at the activity of the 16x16 workload (TT, ``func``).
The specification's limit is 2% of the supply (14 mV at 0.70 V) on each
rail.

=====  ==========  ===========  ================  ============  ===============================================
Rail   Worst drop  % of 0.70 V  Left of the 2%    Average drop  Worst point
=====  ==========  ===========  ================  ============  ===============================================
VDD    7.61 mV     1.09%        6.4 mV (0.91%)    1.09 mV       list 0 window bank 2
                                                                (``g_win_bank[2].u_bank0.u_macro``)
                                                                at (106.672, 56.784)
VSS    9.17 mV     1.31%        4.8 mV (0.69%)    1.12 mV       list 0 window bank 2
                                                                (``g_win_bank[2].u_bank0.u_macro``)
                                                                at (106.672, 56.4)
=====  ==========  ===========  ================  ============  ===============================================

All the drops in the table are estimates, because they rest on the SRAM
abstract's power. Both worst points lie on the supply pins of the same
window bank in the macro row, as in release 1.1 (then 1.77% on VDD at
list 0 bank 1 and 1.86% on VSS at list 0 bank 2). The denser grid more
than makes up for the higher current at 1.2 GHz. No drop was computed
for the workloads of the smaller shapes, which draw less power (see
`Power`_).

Drops add from one level of the hierarchy to the next, so the chip's
limit from its supply to a cell has to be divided between the chip's grid
and the block. The specification gives the block 2% of the supply
measured from its own M9 pins. The block takes 7.61 mV of it on VDD and
9.17 mV on VSS, which leaves 6.4 mV and 4.8 mV of the 2% unused. The
chip's drop from its supply to the block's M9 pins comes on top. Until
the memory's own views are in, we suggest the chip still budget the
block at its full 2% and hold its own drop to the block's pins within
the chip limit less 2%, because the unused share rests on the abstract.

Power
-----

Power is taken at TT in ``func`` over the workload run of the testbench
(29.1 us of sustained 16x16 subblocks with DMVR and BDOF on, with
``core_clk`` at 832 ps), in the power check of the sign-off run on the
release 1.2 build. The bench's 832 ps is a little shorter than the
833 ps of the timing, so the figures lean to the high side.

=============================================  ===================  ===================
Part                                           Release 1.1          Release 1.2
=============================================  ===================  ===================
Clock tree                                     4.1 mW               5.7 mW
Registers                                      11.2 mW              15.6 mW
Combinational logic                            7.2 mW               9.2 mW
Standard cells together                        22.5 mW              30.4 mW
Eight SRAMs, Liberty power                     44.3 mW (estimate)   53.1 mW (estimate)
Eight SRAMs, the specification's 4 mW each     32.0 mW (estimate)   32.0 mW (estimate)
Total                                          98.9 mW (estimate)   115.6 mW (estimate)
=============================================  ===================  ===================

The SRAMs take 85.1 mW of the 115.6 mW (estimate). Each draws about
6.64 mW from its Liberty view, which charges 1.345 pJ on every edge of
both clock pins, plus the 4 mW that the specification adds for the
missing power view, so a macro draws about 10.6 mW. Leakage at TT is
1.05 mW, of which 1.03 mW is in the SRAMs' Liberty view (estimate). The
activity comes from a simulation without cell delays, so glitch power is
left out. At 0.70 V the total is a current of about 165 mA on each rail
(estimate), against 141 mA in release 1.1. The workload takes about the
same energy as in release 1.1 (3,365 nJ against 3,437 nJ) but runs in
29.1 us instead of 34.8 us, so the power rises with the clock.

The power check was also run over the workload of each shape on a trial
layout of the same RTL at 832 ps. These figures are not from the
release build.

=========  ===================
Workload   Power
=========  ===================
16x16      115.6 mW (estimate)
16x8       114.0 mW (estimate)
8x16       113.0 mW (estimate)
8x8 CUs    112.3 mW (estimate)
=========  ===================

The 16x16 workload draws the most, because its interpolation and BDOF
run longest for each clock, so power and IR drop are signed off on it.

Clocks
------

The block has its own clock trees, one from ``core_clk`` and one from
``cfg_clk``. The flow's clock report on the final layout of the release
1.2 build (``clock_final.rpt``) gives the late arrival (with the 5% late
derate) of each clock at every register. It covers the SS and FF scenes
of ``func``.

=============  ======  =========  ========  ========  ========  ========
Clock          Corner  Registers  Min       Mean      Max       Spread
=============  ======  =========  ========  ========  ========  ========
``core_clk``   SS      12,504     274.4 ps  284.9 ps  299.9 ps  25.6 ps
``core_clk``   FF      12,504     161.6 ps  173.7 ps  184.3 ps  22.6 ps
``cfg_clk``    SS      60         56.8 ps   57.2 ps   57.7 ps   0.9 ps
``cfg_clk``    FF      60         32.4 ps   32.8 ps   33.2 ps   0.8 ps
=============  ======  =========  ========  ========  ========  ========

The report rounds each figure, so max less min can differ from the
spread by 0.1 ps. The SRAM clock pins are reached earlier, 215.8 to
232.3 ps at SS and 140.1 to 151.0 ps at FF. Against release 1.1 the
``core_clk`` tree drives 1,743 more registers and its mean late arrival
at SS is 16.4 ps later (268.5 ps in release 1.1).

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The sign-off takes that mean as the
midpoint of the early and late arrival over every register, and checks
that the registers on port paths stay within 5% of the period of it,
which is 41.65 ps for ``core_clk`` and 250 ps for ``cfg_clk``. Its
figures, from the same run, are the ones the chip tree should balance
against.

=============  ======  ============  ==============  ===========================
Clock          Corner  Mean arrival  Port registers  Worst distance from mean
=============  ======  ============  ==============  ===========================
``core_clk``   SS      270.3 ps      370             7.0 ps
``core_clk``   TT      203.9 ps      370             6.0 ps
``core_clk``   FF      166.9 ps      370             5.9 ps
``cfg_clk``    SS      51.6 ps       55              0.4 ps
``cfg_clk``    TT      37.5 ps       55              0.3 ps
``cfg_clk``    FF      30.0 ps       55              0.4 ps
=============  ======  ============  ==============  ===========================

For example, a north input with its 400 ps budget may reach the pin
400 ps after the ``core_clk`` edge reaches the block's registers on
average. At SS that is 270.3 + 400 = 670.3 ps after the edge at the
``core_clk`` pin. The chip's tree should therefore treat each clock pin
of the block as a sink with the mean arrival above as its insertion
delay, so that the cache and reconstruction registers on these links
see the edge when the block's port registers do.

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
differ by up to 32 ps on the outputs. The hand-off timing reports are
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

The figures below are the "Port groups" tables of the hand-off timing
reports of the release 1.2 build (``timing_func_ss.rpt``,
``timing_func_ff.rpt``, ``timing_shift_ss.rpt``, ``timing_shift_ff.rpt``),
with the clock reconvergence credit of the flat run.

.. list-table:: Boundary slack in ps, release 1.2 build, hand-off timing reports
   :header-rows: 1
   :widths: 34 6 10 10 10 10 10

   * - Ports
     - Dir
     - Budget
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - North ``cmd_*``, ``win0_*``, ``win1_*`` data and valid
     - in
     - 400
     - +133.7
     - +268.1
     - +60.1
     - +17.3
   * - North ``cmd_ready``, ``win0_ready``, ``win1_ready``
     - out
     - 400
     - +156.0
     - +284.7
     - +105.5
     - +45.9
   * - South ``pred_ready``, ``mv_ready``
     - in
     - 450
     - +30.7
     - +182.7
     - +70.5
     - +22.3
   * - South ``pred_*``, ``mv_*`` data and valid
     - out
     - 450
     - +38.8
     - +211.7
     - +88.1
     - +35.7
   * - West ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 2,500
     - +2,054.5
     - +2,269.8
     - +53.5
     - +18.2
   * - West ``cfg_ack``, ``cfg_rdata``
     - out
     - 2,500
     - +2,271.6
     - +2,381.6
     - +121.2
     - +52.6
   * - Scan ``scan_in[7:0]``, in ``shift``
     - in
     - 2,500
     - +7,233.1
     - +7,352.0
     - +61.7
     - +16.2
   * - Scan ``scan_out[7:0]``, in ``shift``
     - out
     - 2,500
     - +7,243.8
     - +7,362.3
     - +85.9
     - +32.1
   * - Reset ``core_rst_n``, ``cfg_rst_n``, in ``func``
     - in
     - 833 bound
     - +666.2
     - +752.5
     - none
     - none

The tightest boundary path is ``mv_ready`` into the head of the vector
queue (``u_out.mv_data``), with 30.7 ps left at SS, so the chip should
not let the south ready inputs run past their 450 ps. The south outputs
come next with 38.8 ps (``pred_data[30]``, from the output register).
In release 1.2 each north input ends at a window or command input
register, and the group keeps 133.7 ps. The north inputs keep 17.3 ps
of hold at FF (``win1_data[62]``), and that margin shrinks by however
much earlier than the block's mean arrival the cache's launching
registers are clocked. No boundary path passes through an SRAM, so none
of these figures rests on the abstract. The shift reports give one group
for all eight scan inputs and one for the eight scan outputs, where
release 1.1's table split off chain 7. In ``func`` the scan ports carry
no traffic and are held to 400 ps against their chain's clock, so that
they are not left unconstrained. The reset pins are bounded to one core
period with no hold check (see `Resets`_).

Release 1.3's figures will be taken from the "Port groups" tables of the
hand-off timing reports of the release 1.3 build, in a table of the
same form, once that build has run.

Sign-off timing
~~~~~~~~~~~~~~~

The sign-off's figures at SS are below for the release 1.1 and 1.2
builds, each from the endpoint slacks in the timing folder of its own
sign-off run (for release 1.2 the record run, ``func`` and ``shift`` at
SS). The release 1.1 table of earlier notes came from this source, so
release 1.1 is compared with release 1.2 here and not in the table
above. The columns "1.2 less hand-off" give the release 1.2 sign-off
figure less the hand-off figure.

=====================  =========  =========  =========  =========  =========  =========  ======  =====
Ports at SS            1.1        1.2        1.2 less   1.1        1.2        1.2 less   1.3     1.3
                       setup      setup      hand-off   hold       hold       hand-off   setup   hold
=====================  =========  =========  =========  =========  =========  =========  ======  =====
North in               +56.9      +135.4     +1.7       +35.3      +59.7      -0.4       open    open
North out              +203.8     +187.2     +31.2      +145.8     +132.4     +26.9      open    open
South in               +73.2      +31.8      +1.1       +61.4      +72.4      +1.9       open    open
South out              +202.2     +71.1      +32.4      +125.4     +116.0     +27.9      open    open
West in                +1,990.6   +2,061.4   +6.9       +52.8      +54.0      +0.5       open    open
West out               +2,282.5   +2,282.1   +10.5      +118.9     +124.2     +3.0       open    open
Scan in, ``shift``     +7,218.8   +7,236.2   +3.1       +49.5      +58.3      -3.5       open    open
Scan out, ``shift``    +7,246.1   +7,273.3   +29.5      +110.2     +116.3     +30.3      open    open
Reset, ``func``        \-         +666.9     +0.6       \-         none       none       open    open
=====================  =========  =========  =========  =========  =========  =========  ======  =====

In release 1.1 the tightest group was the north inputs (+56.9 ps), which
end at the window writer's word address. Release 1.2 registers them, and
in the same timing they keep 135.4 ps. The release 1.3 columns will be
filled from the release 1.3 sign-off run in the same way.

Both runs time the same netlist under the same clocks, derates and
budgets, and both count each budget from the register whose clock
arrival lies nearest the mean. Each picks that register in its own
timing: the hand-off SDC names ``u_cfg_bridge.rst_n_q`` for ``core_clk``
and ``u_cfg_bridge.hold_addr[0]`` for ``cfg_clk``, and the sign-off
``u_interp1.g_border_slot[1].store[175]`` and
``u_cfg_bridge.hold_addr[9]``. The sign-off gives ``rst_n_q`` an arrival
within 0.6 ps of its own reference, so the choice of register moves
little. The differences by group are these:

* North, south and west inputs, the scan inputs and the reset pins
  agree within 7 ps at SS and 3.3 ps at FF. The netlist is the same, and
  the difference is the extraction. On the worst ``cfg_req`` path, for
  example, the hand-off report gives 370.6 ps from the pin to
  ``u_cfg_bridge.hold_addr[13]`` and the sign-off 363.6 ps through the
  same cells, and the hand-off's load is the larger on every net of the
  path (2.64 fF against 2.53 fF behind the input buffer).
* North and south outputs and the scan outputs are 27 to 32 ps better
  in the sign-off at SS, on setup and on hold alike (12 to 21 ps at FF).
  A longer or shorter wire would move setup and hold in opposite
  directions, so the difference lies in the clocks: how much of the
  early and late spread between the launching register's clock and the
  reference register's clock each run gives back as reconvergence
  credit. The hand-off reports print their groups without that credit
  too, and it is 12.2 to 17.8 ps there (south outputs +26.6 ps without
  it at SS setup). The sign-off's output figures lie 40 to 49 ps above
  the hand-off figures without credit. We read this from the figures
  only, since the sign-off's path reports list no output path.
* West outputs, on the 57 ps ``cfg_clk`` tree, differ by 10.5 ps on
  setup and 3.0 ps on hold at SS, for the same reason on a smaller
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
``core_clk`` period. The sign-off timing of the release 1.2 build leaves
666.9 ps at SS on ``core_rst_n`` and 718.2 ps on ``cfg_rst_n``, both
into the first synchronizer stage, so the chip's reset network needs no
timing to the clocks. With ``test_mode`` at 1 the pins bypass the
synchronizers, and in ``shift`` the two resets are timed as ordinary
inputs of their own clocks with the 2.5 ns budget. Each bypass is built
from two kit cells in ``reset_sync`` that synthesis keeps, so that with
``test_mode`` at 0 no path from the pin reaches the reset registers past
the synchronizer. In the release 1.2 netlist these are an ``INVx1`` and
an ``AO22x1`` for ``cfg_rst_n``, and an ``INVx1`` and an ``AO22x2`` for
``core_rst_n``, which placement upsized from the ``AO22x1`` that
synthesis gave.

Scan
----

Full scan uses eight chains with no chain that mixes clocks. The
lengths and polarities below are those that the chain trace of the
project's scan script (the first step of ``make scan-sim``) finds in the
final netlist of the hand-off views of the release 1.2 build. The shift
simulation, the second step, passed 400 bits through every chain with no
mismatch in ``make signoff`` on the clean checkout of ``e6e1a9f``, whose
layout is the same.

=====  ================================  ============  ======  =========
Chain  Pins                              Clock         Flops   Polarity
=====  ================================  ============  ======  =========
0      ``scan_in[0]``, ``scan_out[0]``   ``core_clk``  1,786   plain
1      ``scan_in[1]``, ``scan_out[1]``   ``core_clk``  1,786   plain
2      ``scan_in[2]``, ``scan_out[2]``   ``core_clk``  1,788   plain
3      ``scan_in[3]``, ``scan_out[3]``   ``core_clk``  1,786   plain
4      ``scan_in[4]``, ``scan_out[4]``   ``core_clk``  1,786   plain
5      ``scan_in[5]``, ``scan_out[5]``   ``core_clk``  1,786   plain
6      ``scan_in[6]``, ``scan_out[6]``   ``core_clk``  1,786   plain
7      ``scan_in[7]``, ``scan_out[7]``   ``cfg_clk``   60      plain
=====  ================================  ============  ======  =========

All 12,564 flops are on a chain. An ASAP7 scan flop has only a QN
output, so every stage inverts, and a chain returns the complement of
the bits shifted in when the inversions along it are odd in number.
That is the case for no chain of release 1.2, while five of the eight
chains of release 1.1 were inverted, so the chip's test program must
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
of the release 1.2 build (RTL at LANES = 2), and the targets are the
specification's (section Throughput).

=========  ==================  ===========  ===========  ======  ==============================
Shape      Unit                Release 1.1  Release 1.2  Target  Figure
=========  ==================  ===========  ===========  ======  ==============================
16x16      cycles a subblock   308          310          512     ``cycles_per_subblock``
16x8       cycles a subblock   196.8        198.8        256     ``cycles_per_subblock_16x8``
8x16       cycles a subblock   168.0        170.0        256     ``cycles_per_subblock_8x16``
8x8 CU     cycles a CU         79.0         81.0         128     ``cycles_per_cu_8x8``
=========  ==================  ===========  ===========  ======  ==============================

Every shape takes two cycles more than in release 1.1, which are the
product registers of the interpolation lanes. In time the rates are
better, for example 258 ns a 16x16 subblock at 833 ps against 308 ns at
1.0 GHz. The smaller shapes load the north ports harder. At the
measured rates each list takes a 135-word window every 310 cycles for
16x16 (44% of the cycles), 95 words every 198.8 cycles for 16x8 (48%),
108 every 170 for 8x16 (64%) and 76 every 81 for 8x8 CUs (94%). To keep
a run of 8x8 CUs at that rate, the cache must send both window streams
almost without gaps and a command every 81 cycles.

Moving from release 1.1
-----------------------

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
in release 1.1 and 1.2, because the new command bits and window flags
are 0 in it. The testbench runs of release 1.0 pass unchanged, except
for the ID value, on the release 1.2 RTL in the bench run of the
sign-off and on the synthesized and final netlists in its gate-level
simulation. A decoder that sends the new CUs must change the following,
which release 1.1 introduced and release 1.2 keeps.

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

* power, 85.1 mW of the 115.6 mW in the SRAMs, from their Liberty power
  and the specification's 4 mW each
* IR drop, 1.09% on VDD and 1.31% on VSS, whose worst points lie on a
  window bank
* timing of paths into and out of the macros, which use the typical view
  with a 10% derate in both SDCs

The port budgets and slacks, the scan figures and the worst internal
setup path (+29.9 ps at SS in the sign-off timing, inside BDOF) do not
pass through a macro, because each macro has a register on every input
and on its read data. The clock insertion delays depend on the macros
only through the load of their clock pins. DRC and LVS took the SRAMs
as black boxes, checked at their LEF pins.

When the memory compiler's LEF, Liberty and GDS replace the abstract,
the whole ``make signoff`` must be run again, from synthesis through the
layout and the hand-off views to the whole sign-off. A change of outline
or pins moves the macro row and its pin channels, and a change of clock
pin load changes the trees. Even with a matching LEF, timing, power, IR
drop, DRC and LVS must be repeated with the real views, and the views
and every figure in these notes taken again. The specification's 4 mW a
macro and the 10% macro derate both stand in for the missing views and
are revisited at the same time. The grid over the macro row was sized
for about 10.6 mW a macro at 1.2 GHz, so if a compiled macro draws much
more, that grid is the first place to look. The route margin report of
the release 1.2 build (``route_margin.rpt``, at global route) leaves at
least one free M6 track on every edge over the macro row, 88.9% at most
(8 wires on 9 tracks over list 0 bank 0), and the grid's M7 pairs over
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
* IR drop was computed over the 16x16 workload only. The power of the
  other shape workloads comes from a trial layout, not from the release
  1.2 build, and the throughput figures come from the simulation of the
  RTL.
