First pass after placement
==========================

Three layouts went through every stage after placement: a scratch copy of
the first placed database (22:41 build, LANES = 2), then
``build/weaver_dmvr/place.odb`` of the 23:15 build and of the 23:28 build.
The first detailed routes were probes past the route gate
(`route_macro_row <route_macro_row.rst>`_, `route_tie_cells <route_tie_cells.rst>`_).
The last one, on the 23:28 build, passed the gate and ran as the flow runs.
These runs decided how the macro clocks are built, the Vt recovery margin
and the filler cells. The figures below are from that last layout, with the
fixes of `drc_grid_vias <drc_grid_vias.rst>`_ and
`eco_extraction_scenes <eco_extraction_scenes.rst>`_.

Macro clocks
------------

The tree builder puts macro clock pins on a tree of their own, so the
sixteen pins are taken off before the tree and hung on it afterwards. Each
macro gets one BUFx12f below it, fed from the tree that clocks its own pin
registers, and the feed climbs until the macro is clocked at least 30 ps
ahead of those registers. The macro inputs have 50 ps of hold time, and an
early macro clock gives that hold for free, while the 1 ns period leaves
ample setup on both sides of the macro. From the log of ``flow/cts.tcl``
(placement estimates)::

  clock tree: g_win_bank\[0\].u_bank0.u_macro on clknet_leaf_0_core_clk, macro 232.2 ps, its registers 280.5 ps

On the final layout, extracted, ``scripts/clock_report.tcl`` gave:

=========  =======  =========  ======  ======  ======  ======
Clock      Scene    Sinks      Min     Max     Mean    Spread
=========  =======  =========  ======  ======  ======  ======
core_clk   func_ss  registers  254.2   282.4   267.5   28.2
core_clk   func_ss  macros     189.4   208.5   198.7   19.0
core_clk   func_ff  registers  150.6   172.3   162.8   21.7
core_clk   func_ff  macros     120.9   135.2   127.7   14.3
cfg_clk    func_ss  registers  55.6    56.8    56.2    1.2
=========  =======  =========  ======  ======  ======  ======

All times in ps. The macros end up about 70 ps ahead of the registers at
SS, more than the 30 ps asked, because the placement estimate of the extra
wire to the macro pins was high. ``cfg_clk`` (60 registers) got a tree of
two levels, so the port buffer that ``flow/cts.tcl`` keeps for a clock
without a tree was not needed. About 2,000 hold buffers went in at the
tree.

Vt recovery
-----------

The first version of ``flow/vt_recover.tcl`` backed off only the cells it
found on failing paths, and found none, because it compared the timer's
cell names with the layout's escaped ones. Every tier under 200 ps was then
undone in full. A second fault kept the floor exactly at the starting slack,
so that a tier which loaded a critical net by a hundredth of a picosecond
was undone in full as well. With both mended and a margin of 30 ps:

==============  ========  ========  ========  ===========
Stage           RVT       LVT       SLVT      Setup SS
==============  ========  ========  ========  ===========
before          50,500    13,683    400       +31.6 ps
after           56,487    7,994     102       +29.2 ps
==============  ========  ========  ========  ===========

The counts are standard cells of the layout without taps and fill. The
worst path stood at the 30 ps margin from the start, so the floor was 1 ps
under it. On the netlist of the hand-off views ``scripts/vt_share.tcl``
counted SLVT 0.2%, LVT 12.4% and RVT 87.5%, which passes.

Fill and GDS
------------

Filler placement with RVT fillers alone stopped at the first gap between
LVT cells, since a filler must match the implant of its neighbours. All
three flavours are now offered. The GDS merge keeps
``fakeregfile_128x64`` as an empty cell.

Final figures
-------------

=====================================  ======================
Figure                                 Value
=====================================  ======================
Setup, sign-off                        +38.6 ps
Hold, sign-off                         +11.3 ps
Setup SS, router's extraction          +29.2 ps
Hold FF, router's extraction           +10.5 ps
Global route overflow                  0 edges
Detailed route violations              0
Clock skew, latency (sign-off)         28 ps, 254 ps
Utilization, cells, taps, macros       56.1%
Placed cells, cell area (sign-off)     64,606, 9,607.1 um2
Wire length (sign-off)                 360,050 um
Power, workload (sign-off)             98.3 mW, 76.2 of it macros
Static IR drop (sign-off)              1.86% (13.0 mV)
=====================================  ======================

Sign-off with ``--only equiv,structure,slack,electrical,clocks,placement,grid,macros,routing,drc,lvs,power,ir``
passed every item on this layout. The DRC covered 50 of the die's 248
windows. An earlier probe of the same placement passed a second draw
(``--seed 2``). The power and the drop rest on the estimated macro power
(4 mW a macro beside its Liberty), and the drop is fed at the M9 pins of the
block. The function group, the constraint checks and the rest of
``make signoff`` were not run on it.
