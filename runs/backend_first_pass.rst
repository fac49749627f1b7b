First pass after placement
==========================

Two layouts went through every stage after placement: a scratch copy of
the first placed database (22:41 build, LANES = 2) and then
``build/weaver_dmvr/place.odb`` of the 23:15 build. Both detailed routes were
probes past the route gate (`route_macro_row <route_macro_row.rst>`_, `route_tie_cells <route_tie_cells.rst>`_).
These runs decided how the macro clocks are built, the Vt recovery margin
and the filler cells. The figures below are from the second layout after
the fixes of `drc_grid_vias <drc_grid_vias.rst>`_ and `eco_extraction_scenes <eco_extraction_scenes.rst>`_.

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

  clock tree: g_win_bank\[0\].u_bank0.u_macro on clknet_2_0_0_core_clk, macro 224.4 ps, its registers 277.9 ps
  clock tree: u_pred_bank1.u_macro on clknet_leaf_1_core_clk, macro 217.5 ps, its registers 285.6 ps

On the final layout, extracted, ``scripts/clock_report.tcl`` gave:

=========  =======  =========  ======  ======  ======  ======
Clock      Scene    Sinks      Min     Max     Mean    Spread
=========  =======  =========  ======  ======  ======  ======
core_clk   func_ss  registers  262.7   285.8   272.4   23.1
core_clk   func_ss  macros     185.2   206.6   196.8   21.4
core_clk   func_ff  registers  160.4   176.1   168.8   15.6
core_clk   func_ff  macros     121.2   135.2   129.6   14.0
cfg_clk    func_ss  registers  55.9    56.8    56.3    0.8
=========  =======  =========  ======  ======  ======  ======

All times in ps. The macros end up about 75 ps ahead of the registers at
SS, more than the 30 ps asked, because the placement estimate of the extra
wire to the macro pins was high. ``cfg_clk`` (60 registers) got a tree of
two levels, so the port buffer that ``flow/cts.tcl`` keeps for a clock
without a tree was not needed. 2,040 hold buffers went in at the tree.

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
before          50,917    11,907    1,755     +25.8 ps
after           57,194    6,569     816       +23.8 ps
==============  ========  ========  ========  ===========

The counts are standard cells of the layout without taps and fill. The
worst path started under the 30 ps margin, so the floor was 1 ps under the
starting slack. On the netlist of the hand-off views ``scripts/vt_share.tcl``
counted SLVT 1.3%, LVT 10.2% and RVT 88.5%, which passes.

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
Setup, sign-off                        +26.9 ps
Hold, sign-off                         +12.8 ps
Setup SS, router's extraction          +23.8 ps
Hold FF, router's extraction           +13.0 ps
Detailed route violations              0
Utilization, cells, taps, macros       56.4%
Cell area (sign-off)                   9,596.7 um2
Wire length (sign-off)                 356,200 um
=====================================  ======================

Sign-off (``--only slack,electrical,clocks,placement,routing,drc,lvs``)
passed every item of those checks on this layout. Its DRC ran on 50 of the
die's 248 windows. Power, IR drop, equivalence and the checks of the
function group were not run on it, and its detailed route ran past the
gate, so it is a probe and not a result of the flow.
