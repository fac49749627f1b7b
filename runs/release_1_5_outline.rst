Release 1.5 outline trial
=========================

Release 1.5 must fit a die of at most 20,575 um2 at 4:1. With the core
height a multiple of 8 rows, as before, that is 248 rows and 5,200 sites:
a 285.12 x 71.28 um die (20,323 um2) with a 280.80 x 66.96 um core. The
macro row keeps its size, so the 4.32 um of lost height comes off the rows
under the macros. Before any RTL change we placed and globally routed the
release 1.4 netlist (its synthesized netlist, 66,458 cells) at that
outline, through the clock tree stage so that the wrapper registers, the
macro port gates and the merged tie cells stand where the flow puts them.
The trial ran the flow's own stage scripts with only the channel width and
the placement density changed, at four threads.

Channel width
-------------

Each pin channel carries the signals of two macros south, on M3, M5 and
M7 below the macros and on M4 beside the pins. The report
``scripts/channel_margin.tcl`` sums the router's free tracks (capacity
less usage) of each vertical layer over the gcell columns of a channel,
at its mouth and at its tightest edge row. The rule from the plan is at
least two free tracks of each vertical layer at every mouth.

=============  ==========  ==============  ===========  =============  ==========  =========================
Channel, um    Rows, um2   Cells at GR,    Overflow     Setup at SS,   Hold at     Fewest free tracks at a
                           share of rows   edges        ps             FF, ps      mouth, M3 / M5 / M7
=============  ==========  ==============  ===========  =============  ==========  =========================
7.776          14,942      74.4%           1            +15.1          +12.9       94 / 65 / 88
6.480          15,128      72.6%           0            +23.5          +12.5       62 / 50 / 53
5.616          15,252      72.6%           0            +20.0          +12.5       52 / 39 / 44
5.184          15,314      72.7%           0            +21.2          +11.3       40 / 33 / 45
=============  ==========  ==============  ===========  =============  ==========  =========================

The one overflow edge at 7.776 um is a horizontal edge below
``g_win_bank[0].u_bank0`` (y 32.5 um, 21 wires on 21 tracks), outside the
channels. No channel comes near its rule: at 5.184 um the tightest mouth
still has 33 free M5 tracks. The narrowest trial was then routed in
detail with the flow's route stage, which gave no violation and no
antenna violation in 3 minutes. We take 5.184 um (12 macro pitches of
0.432 um), against 10.368 um in release 1.4. The 5.2 um freed at each of
the four channels goes to the ends of the macro band, which is now 131.7 um
long (76.7 to 208.4 um) against 152.4 um.

Density and the area target
---------------------------

The rows cover 15,314 um2 at 5.184 um channels, against 17,014 um2 in
release 1.4 (10% less). Global placement at a density of 0.70 gave a
minimum feasible density of 0.67 for the release 1.4 netlist, and at
global route its cells (with tree, hold and repair buffers) filled 72.7%
of the rows with no overflow and setup met at SS. The trial therefore
routes at the release 1.4 cell area, and it asks for no cut below the
specification's 95% (10,539 um2 of release 1.4's 11,093 um2, from its
final layout). We keep the placement density at 0.70, and the floorplan
check holds the cells at global placement to at most 70% of the rows.

Levers tried on the trial
-------------------------

The release 1.4 netlist took 3,519 hold buffers (285 um2) by global
route, 2,654 of them at the tree stage with its 15 ps margin. With the HB
delay cells freed for hold repair alone and 5 ps over the uncertainty at
the tree and at global route, the same placement took 922 (61 um2) at the
tree and 2,343 (144 um2) by global route, with hold at FF +5.8 ps and
setup +24.4 ps at global route. Of those 2,343, 1,692 lie on scan links,
and every one of them on a link whose two flops hang on different clock
leaves, while none of the 7,047 links within one leaf needed a buffer.
That gives the next lever, the scan links ordered by clock leaf after
the tree.

Synthesis at higher effort changes the netlist's area by its own
estimate, with the registers unchanged (12,588):

==================================  ========  ==========  =============
Synthesis                           Cells     Area, um2   Worst slack,
                                                          ps (estimate)
==================================  ========  ==========  =============
medium effort (release 1.4)         66,458    11,549      -162
medium effort, area goal            66,458    11,549      -162
high effort                         63,862    11,385      -189
highest effort                      63,105    11,321      -187
==================================  ========  ==========  =============

The area goal built the balanced netlist again. At high effort the placed
area fell from 10,595 to 10,369 um2 at the same density, and the tree
stage met setup by 7 ps after repair. Letting synthesis drop registers
that are constant or equal from reset (12,271 registers, 11,324 um2)
was not taken, because the sign-off's comparison with the RTL cannot
follow registers that synthesis removes. Giving slack to area in setup
repair at placement (the router's own setting) saved 12 um2 and lost
34 ps of setup, and power recovery on the placed database changed no
cell, so neither is used.

What was not run
----------------

The trial ran no detailed route but the one at 5.184 um, no sign-off
check, and no seed other than the flow's. The density and channel width
hold for this netlist's size; the release 1.5 layout is checked again by
the channel report and the floorplan check.
