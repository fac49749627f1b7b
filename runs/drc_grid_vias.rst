V1 spacing at the grid vias
===========================

The first layout of ``build/weaver_dmvr`` that reached sign-off's decks (its
detailed route run past the route gate, see `route_tie_cells <route_tie_cells.rst>`_) passed
LVS and failed DRC on one rule::

  FAIL  drc  fail rule/V1.S.3: 47 of 'Min. corner-to-corner spacing between two
        V1 instances, both without a 5 nm M2 end-cap : 30nm' at (191.41, 28.06) ...
        stock blocks have none

The deck ran on 50 of the die's 248 windows, so the whole die holds about
four times as many. The technology LEF carries no corner rule for V1, so
neither the grid nor the router keeps it. The grid joins each M1 rail to
the M5 straps by a stack whose bottom via is a row of three V1 cuts on the
rail. Two kinds of neighbour came too close, as a look at the GDS showed:

* V1 cuts in the pins of cells next to the rail, above all the scan flops
  (``SDFHx1`` has pin cuts 36 nm from its edge), at 27 nm corner to corner
  from a grid cut.
* signal V1 cuts that the router landed on cell pins, also at 27 nm.

Stock blocks have neither scan flops nor M1-to-M5 stacks, which explains
why they are clean.

``flow/via_clearance.tcl`` now deals with both before detailed routing. A
cell whose own V1 cuts come within 30 nm of a grid cut is mirrored or moved
to the nearest free site that clears every grid via, first in its row, then
up to 15 rows away. Where the rows nearby are full, the cell and the run of
cells that abut it are pushed along the row into the next gap, or it trades
places with a cell of its width. During each detailed route a V1
obstruction in a ring of 30 nm round each grid via keeps the router's cuts
away. The rings are removed again before a database is written, since they
would read as cut shorts against the cells' own cuts.

===============================================  ============  =============
Layout                                           Cells beside  V1.S.3 in 50
                                                 a grid via    windows
===============================================  ============  =============
no clearance                                     481           47
cells moved within 3 rows, no rings              3             34
cells moved within 3 rows, rings while routing   3             0
23:28 placement, same steps                      10            0
23:28 placement, pushes and swaps as well        0             0 (2nd draw)
===============================================  ============  =============

The count of cells is by the 30 nm rule applied to every pair of cuts,
which is stricter than the deck where an M2 end-cap is present. On the
23:28 placement ten scan flops in the full rows round the pin channel of
``g_win_bank[2].u_bank0`` and in the centre gap found no free site within
6.5 um and 15 rows. Pushing the run of abutting cells along by up to four
sites cleared all ten. The last layout was checked on a second draw of 50
windows (``--seed 2``), which was clean too.
