Release 1.5 standard-cell area
==============================

Release 1.5 moves to a die of 285.1 x 71.3 um (248 rows instead of 264),
and its placed standard-cell area must come to at most 95% of release
1.4's, at placement and through routing. Taps, fill and macros are not
counted, and the layout has no spare cells. Before changing the flow we
measured where release 1.4 spends its cell area, stage by stage, traced
every hold buffer to the path it serves, and tried the hold margins in
real layout runs.

The measurements read the release 1.4 build of ``956b9ec`` (the clean
build in the run table) in place, without writing to it. Below, ``r14/``
stands for that build folder. Its ``weaver_dmvr/`` holds the release 1.3
stages (release 1.4 shares them up to routing) and ``eco/`` the release
1.4 final layout.

The target
----------

``scripts/cell_kinds.py`` now gives the LEF area of every placed cell by
kind and by unit, and sets it against the synthesized netlist. Run on
the four stages::

  python3 scripts/cell_kinds.py r14/weaver_dmvr/place.def r14/weaver_dmvr/cts.def \
    r14/weaver_dmvr/final.def r14/eco/final.def --labels placement "clock tree" "1.3 final" "1.4 final" \
    --synth r14/weaver_dmvr/synth.v --synth feco_=r14/eco/synth.v \
    --utilization build/rel14_eco/reports/utilization_final.rpt

The utilization report is that of ``scripts/utilization.tcl`` run by the
router on ``r14/eco/final.odb``, as ``make utilization`` runs it. Its
cells line and the script agree:

::

  cells           11093.4 um2   52.2%
  1.4 final: 11,093.4 um2 agrees with the utilization report (11,093.4 um2)

=========================================  ===========
Figure                                     um2
=========================================  ===========
Release 1.4 placed standard cells          11,093.4
Release 1.5 limit (95%)                    10,538.7
Cut needed at the end of routing           554.7
Release 1.4 at placement (release 1.3's)   10,586.2
Cut needed at placement                    47.5
=========================================  ===========

Release 1.4 at placement is release 1.3's placement, since the ECO was
made on the routed database. The clock tree, routing and the ECO then add
507.2 um2, so most of the cut must come after placement, and placement
itself must lose at least 47.5 um2.

Area by kind and stage
----------------------

Kinds are told as before, by the cell and by the name that the flow gives
the cells it adds. Scan flops (``SDF``) now have a row of their own, and
the buffers and inverters that ``scan_en`` feeds are told by their nets,
since repair names them as its own buffers.

=======================  ==========  ==========  ===========  ===========  ======
Kind                     Placement   Clock tree  Final cells  Final        Share
                         um2         um2                      um2
=======================  ==========  ==========  ===========  ===========  ======
scan flops               4,623.4     4,606.5     12,588       4,602.5      41.5%
logic from synthesis     5,648.0     5,644.7     52,571       5,546.5      50.0%
hold buffers             0           280.8       4,432        364.2        3.3%
repair buffers           172.8       175.8       2,371        177.6        1.6%
logic rebuilt by repair  0           0           1,371        157.1        1.4%
clock tree buffers       0           113.3       701          113.3        1.0%
scan enable buffers      72.5        68.0        717          68.0         0.6%
clock gates              17.6        33.8        67           33.8         0.3%
port buffers             28.6        28.8        392          29.4         0.3%
tie cells                23.2        1.2         27           1.2          0.0%
placed standard cells    10,586.2    10,952.9    75,237       11,093.4     100%
taps (not counted)       62.0        62.0        2,126        62.0
macros (not counted)     2,247.2     2,247.2     8            2,247.2
=======================  ==========  ==========  ===========  ===========  ======

The release 1.3 final layout has 11,089.0 um2. The ECO's 601 cone cells,
two scan flops, port buffer and two hold buffers, less the 565 cells it
removed, add 4.4 um2.

Against the synthesized netlist, where each cell is priced at its
synthesized master and the ECO's cone cells at theirs in the ECO's
synthesis, the final area builds up as follows:

=========================================  ========  =========
Release 1.4 final                          Cells     um2
=========================================  ========  =========
synthesis cells at their synthesized size  65,225    9,220.7
scan swap (DFFHQNx to SDFHx)               12,586    917.5
upsized by repair                          2,222     59.0
downsized by repair                        447       -15.2
added: clock tree buffers                  701       113.3
added: hold buffers                        4,432     364.2
added: scan enable buffers                 717       68.0
added: repair buffers                      2,371     177.6
added: logic rebuilt by repair             1,371     157.1
added: port buffers, tie cells, ECO flops  420       31.2
placed standard cells                      75,237    11,093.4
=========================================  ========  =========

Synthesis gave 66,246 cells and 9,330.9 um2, the figure that
``flow/count_cells.py`` gives from the Liberty areas. Of these, 1,622
cells (164.3 um2) are no longer placed, since repair rebuilt or removed
them or the ECO replaced them. The scan swap is the largest
single step, since an SDFHx1 is 1.35 um wide against 1.08 um for a
DFFHQNx1. Resizing is small in area. The stage logs count some 16,000
resized instances at the clock tree stage, but 11,504 of those are Vt
swaps of the same size, and in the end 2,669 instances differ in size from
synthesis, for a net 43.8 um2 (16.2 um2 of it the clock gates, among them
the 16 macro port gates that ``flow/cts.tcl`` makes ICGx3).

By unit, each unit's own cells change little after placement. What the
layout adds has no hierarchy in its names and counts as ``top``, which
grows from 334.6 to 969.9 um2 (the hold buffers are given by endpoint
unit further down).

==============  =========  =========  ==========  ===========  ===========
Unit            Synthesis  Placement  Clock tree  Final cells  Final
                um2        um2        um2                      um2
==============  =========  =========  ==========  ===========  ===========
u_interp0       1,890.4    2,093.4    2,093.6     13,353       2,084.7
u_interp1       1,890.6    2,091.6    2,089.7     13,398       2,084.4
u_bdof          1,726.6    1,884.6    1,884.4     12,185       1,877.7
top             62.3       334.6      726.8       11,026       969.9
u_sad           842.7      919.6      919.3       5,987        906.6
u_bilinear1     601.9      641.5      640.6       4,337        630.1
u_bilinear0     607.3      647.9      645.8       4,112        609.5
u_refine        372.1      395.4      388.8       2,712        361.6
g_win_bank      284.9      363.9      353.1       1,458        353.1
u_out           268.1      301.8      301.1       1,754        301.1
u_seq           160.6      186.2      185.9       971          185.9
u_cfg_regs      117.7      130.6      132.0       919          135.7
u_win_read1     97.3       113.2      113.6       596          113.8
u_win_read0     97.1       112.5      112.4       591          112.8
u_win_write1    75.5       87.3       87.2        463          87.2
u_win_write0    75.4       87.1       87.1        461          87.1
u_pred_bank0    56.8       70.4       68.7        303          68.7
u_pred_bank1    56.8       70.1       68.4        303          68.4
u_cfg_bridge    45.3       52.6       52.5        300          53.3
u_cfg_reset     0.8        0.9        0.9         4            0.9
u_core_reset    0.8        0.9        0.9         4            0.9
total           9,330.9    10,586.2   10,952.9    75,237       11,093.4
==============  =========  =========  ==========  ===========  ===========

The synthesis column is ``r14/weaver_dmvr/synth_units.txt`` (release
1.3's synthesis). The step from synthesis to placement in each unit is
mostly the scan swap.

Hold buffers
------------

``scripts/hold_trace.tcl`` runs in the router on a saved stage with both
modes at SS and FF, extracted wires on the final layout and the clock tree
stage's estimates on ``cts.odb``. For every hold buffer it asks for the
worst hold path through the buffer's input at each scene, and writes the
start and end pins, the slack, and the cell delay of every hold buffer on
that path. It follows the clock pin of both end registers up the tree to
the first clock gate (or to the port, ungated) and records the leaf
buffer. It also lists every scan link, from each SI pin back through
buffers to the flop that drives it. ``scripts/hold_classes.py`` sorts the
buffers by the path they serve. Both traces took about 30 s each with four
threads.

A path is a scan link if it ends on SI, a macro path if it starts or ends
on an SRAM pin, a register port path if it touches ``cfg_clk``, a
``cfg_`` port, ``u_cfg_bridge``, ``u_cfg_regs``, ``u_cfg_reset`` or a
synchronizer, and a port input if it starts at another input. The rest are sorted by the clock
gates of their two registers.

=====================  =======  =====  ===============  =====  ===========
Class                  Buffers  um2    Clock tree       Later  Median
                                       stage                   slack ps
=====================  =======  =====  ===============  =====  ===========
scan link              2,472    200.0  2,009            463    27.5
port input             788      66.2   666              122    36.2
two gates              556      46.8   335              221    34.0
macro path             501      42.0   479              22     33.8
gated and ungated      61       4.9    18               43     35.1
register port          46       3.7    37               9      25.2
same gate, other leaf  8        0.6    1                7      34.0
same leaf              0        0      0                0
all                    4,432    364.2  3,545            887    31.0
=====================  =======  =====  ===============  =====  ===========

The slack is the worst over the four scenes on the final layout, which was
FF for every buffer. Scan links take more than half of the hold buffers.
No data path between two registers on the same leaf took one, and all
but 8 of the register to register paths that did cross from one clock
gate to another. The port inputs are ``cmd_data`` (418 buffers), ``win1_data`` (209) and ``win0_data``
(138), whose minimum input delay of 0 the specification sets. The macro
paths end on ``wdata_in`` (439), ``waddr_in``, ``raddr_in`` and
``wen_in``, whose hold time is 50 ps.

The scan links show where the buffers come from. Chains are stitched by
location, across the unit clock gates:

=====================  ======  ========  ============  ========
Launch and capture     Links   Buffered  Hold buffers  Per link
=====================  ======  ========  ============  ========
two gates              2,424   1,299     1,640         0.68
gated and ungated      683     416       615           0.90
same gate, other leaf  2,479   143       153           0.06
same leaf              6,994   73        73            0.01
from a scan input      8       8         24            3.00
=====================  ======  ========  ============  ========

By endpoint unit the buffers sit in ``g_win_bank`` (769, 63.7 um2, of
which 219 on scan links), ``u_interp1`` (574, all scan links), ``u_seq``
(486, mostly ``cmd_data`` inputs), ``u_interp0`` (445), ``u_bdof`` (445)
and ``u_sad`` (326), and fewer than 310 in each other unit.

The slack that the buffers leave is large. No buffered path ends below
10 ps at the final layout, and the median is 31 ps:

==============  =====
Final slack     Paths
==============  =====
10 to 15 ps     2
15 to 20 ps     131
20 to 25 ps     666
25 to 30 ps     861
30 to 40 ps     971
40 ps and more  241
==============  =====

The clock tree stage repairs hold on placement estimates to 15 ps over the
10 ps uncertainty. From that stage to the final layout the worst-scene
slack of its 3,545 buffers grew by a median of 5.2 ps. It fell by more than
1.3 ps on 5% of them, by more than 3.0 ps on 1%, and by 11.8 ps at most.
A hold buffer adds a median 14.5 ps (BUFx2) or 17.4 ps (BUFx4) at FF and
31 to 37 ps at SS, so the repair steps past its margin by up to one
buffer. Taking each buffer off its worst path alone, smallest first,
while every scene keeps the margin:

==============================  =======  =====
Stage and margin kept           Buffers  um2
==============================  =======  =====
clock tree stage, 10 ps         794      58.7
clock tree stage, 5 ps          1,874    138.7
clock tree stage, 0 ps          2,422    182.5
final, 10 ps                    2,062    159.0
final, 5 ps                     3,121    244.8
final, 0 ps                     3,519    280.3
==============================  =======  =====

These are estimates from the traced paths. A buffer that several paths
share is priced on its worst one only, and wires are taken as they are.

Hold margins in layout runs
---------------------------

We ran the clock tree, routing and ECO stages again from release 1.3's
``place.odb`` with four threads, each in a folder of its own with a copy
of ``flow/`` in which only the margins of ``repair_timing -hold`` were
changed. A first run with the release margins (15 and 10 ps) wrote
``cts.def``, ``route.def`` and ``eco.def`` byte for byte as the release
build did, so the differences below come from the margins alone. The ECO
stage repaired nothing in any run, so ``eco.def`` holds the final cells.
Timing is the flow's own at the ECO stage (extracted wires), not
sign-off's.

=====================  =======  =====  =======  =========  =======  =======
Margins (clock tree,   Hold     Hold   Rebuilt  Placed     Setup    Hold
routing stage)         buffers  um2    cells    cells um2  SS ps    FF ps
=====================  =======  =====  =======  =========  =======  =======
15 and 10 ps, release  4,430    364.0  1,371    11,089.0   +25.03   +10.84
10 and 10 ps           3,705    303.9  1,086    10,997.7   +26.04   +7.06
5 and 10 ps            3,644    303.1  291      10,970.7   +22.08   +7.09
5 and 5 ps             3,411    281.8  291      10,948.5   +20.36   +6.21
=====================  =======  =====  =======  =========  =======  =======

At 5 ps the clock tree stage placed 2,430 hold buffers instead of 3,545,
and the routing stage put 1,214 back at its 10 ps margin or 981 at 5 ps.
The routing stage's setup repair also rebuilt fewer cones (752 in the
release run, 594 at 10 ps, 165 in both 5 ps runs), which takes another
60 um2 or so. That part follows from where the hold buffers went and may
not repeat in another layout. All runs routed with no violations, and hold
stays at or above 6.2 ps at FF.

Levers
------

===============================  ==========  ==========  ==================================
Lever                            Placement   End um2     Basis
                                 um2
===============================  ==========  ==========  ==================================
Hold margins of 5 ps             0           -140.5      layout run (-82.2 in hold buffers)
Scan chains stitched by gate     0           about -170  estimate from the scan link census
Tie cells shared at placement    -22.0       0           placement figures
Area recovery of resizing        up to -57   up to -44   net upsizing, not run
Synthesis at high effort         -114.2      -148.5      layout run to global route
Channel narrowing                0           0           not measured here
===============================  ==========  ==========  ==================================

Hold margins. We take 5 ps at both the clock tree and the routing stage.
It gave 140.5 um2 in the run, 82.2 um2 of it in hold buffers, with hold at
+6.21 ps and setup at +20.36 ps by the flow. The final slacks say that up
to 245 um2 of hold buffers could go while every path keeps 5 ps, so a
smaller margin still, or a pass that takes buffers off after routing,
could give more. A margin of 0 at the clock tree stage was not tried.

Scan link ordering. Links between flops behind the same clock gate took
0.02 hold buffers each, and links across gates 0.73. The leaves do not
exist when the chains are stitched, after the first global placement,
but the gates do, and the gate is what counts. With each chain running
through one gate's flops before the next, the core and ``cfg_clk``
chains would cross gates some 60 times instead of 3,107. At the rates
above the scan links would then take about 370 hold buffers instead of
2,472, some 170 um2 less. This was not run. It overlaps with the margin
lever, which acts on the same buffers, so the two together are worth
about 210 um2 of hold buffers rather than the sum of the two. We take it
for release 1.5, and its figure stays an estimate until a layout runs it.

Repair buffers and resizing. The placement's repair leaves 2,136 buffers
(172.8 um2) on flop outputs, unit resets (``u_interp1.rst_n_q`` alone
drives 60) and select lines, for slew, capacitance and fan-out, which an
area recovery would not touch. Resizing adds a net 57.1 um2 at placement
and 43.8 um2 at the end, the most that recovering area from it could
give. Placement's repair also gives every macro mask pin a tie cell (529,
23.1 um2), which ``flow/cts.tcl`` shares one per kind and macro. Sharing
them already at placement saves 22.0 um2 where the placement limit is
counted, and we take that. Area recovery is worth a try at placement,
but it cannot give more than the figures above. The scan enable tree
(72.5 um2 at placement) was left as it is.

Synthesis. The -209 ps that synthesis reports for release 1.3 is its own
estimate with ideal clocks. Placement closed it by resizing alone (12,380
instances, 8,865 of them Vt swaps), so the failing paths themselves cost
little area. What synthesis can give is a smaller netlist. In a copy of
the synthesis script set to high effort instead of medium, the release
1.5 RTL (release 1.4's) maps to 63,854 cells and 9,183.5 um2, against 66,450 cells and
9,347.5 um2 at the release setting, with a worse estimate of its own
(-189 ps against -162 ps). Asking synthesis for area first gave the
release netlist unchanged. We laid out both netlists at the release 1.4 outline with the
release flow and four threads:

==========================  =============  =============
Fresh layout                Medium effort  High effort
==========================  =============  =============
Placed cells, placement     10,579.7       10,465.5
Setup at placement          +20.6 ps       +11.7 ps
Placed cells, global route  11,007.2       10,858.7
Hold buffers                4,132          3,878
Setup SS, hold FF (flow)    +22.1, +12.4   +18.2, +13.1
Global route overflow       none           1 gcell edge
==========================  =============  =============

The high effort layout stopped there, since the routing stage refuses any
overflow (19 of 19 tracks in one edge over ``u_sad``). Its figures after
the global route repair are the last it reached, and in the medium run
the area did not change after that step. We take high effort for release
1.5, and the congestion has to be watched at the smaller die.

The fresh medium layout of the same RTL ends 86.2 um2 below the release
1.4 ECO layout (11,007.2 against 11,093.4), with 300 fewer hold buffers
and 934 fewer rebuilt cells. Layouts of the same netlist thus differ by
some 80 um2, and every figure above carries about that much.

Channel narrowing changes the core, not the cell area, and was not
measured here.

Taken together on the fresh medium layout (11,007.2 um2), high effort
brings the end to about 10,860 um2, the hold margins and gate-ordered
chains together about 210 um2 of hold buffers more, to some 10,650, and
area recovery of resizing at most 44 more. That is about 10,600 um2
against the limit of 10,538.7, so these levers are all needed and still
leave up to some 60 um2 open, within the spread between layouts. At
placement high effort and shared tie cells reach about 10,443 um2, below
the limit. Further area lies in the hold buffers that the final slack
does not need (up to 245 um2 at a 5 ps margin, partly the same buffers as
above), in the 788 port input buffers (66.2 um2), which an earlier clock
at the input registers would spare as ``flow/cts.tcl`` does for the
macros, and in the scan enable tree. None of these three was tried.

What was run and what was not
-----------------------------

* ``scripts/cell_kinds.py`` on the four DEFs above, and
  ``scripts/utilization.tcl`` on both final databases (11,089.0 and
  11,093.4 um2). The script stopped, as it must, on copies of release
  1.3's ``place.def`` with one buffer renamed, one component line
  removed, no COMPONENTS section, no ``scan_en`` net and a master of no
  LEF size, and on a copy of the utilization report with another cells
  figure and one without the line.
* ``scripts/hold_trace.tcl`` on ``r14/weaver_dmvr/cts.odb`` and
  ``r14/eco/final.odb``, and ``scripts/hold_classes.py`` on its output.
  The trace stopped on ``place.odb``, which has no hold buffers, and the
  tables stopped on a trace without its slack column, on one with rows
  cut short and on a clock tree trace with buffers that the final trace
  lacks.
* The four margin runs, the two synthesis runs (area first, and high
  effort), and the two fresh layouts. No sign-off was run on any
  of these layouts, and none was run at the release 1.5 outline.
* ``make area-kinds`` on the release 1.3 stages and ``make hold-trace`` on
  the release 1.4 layout, each with its layout prerequisite taken as
  made (``-o``), since the release build is not rebuilt here.
* The scan chain ordering, area recovery and the shared tie cells were
  not run. Their figures are estimates from the release 1.4 layout.
* ``r14/eco/timing_func_ff.log`` holds only the worst slack of each group,
  so the hold slack of the buffered endpoints was taken from the trace.
