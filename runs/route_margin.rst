Routing margin over the macro row
=================================

Horizontal wires cross the macro row on M6 alone. The macros block M1 to
M4, M5 runs north and south with straps over every macro, and M6 carries
its own straps. The route stage keeps no M6 or M7 track back at global
route, so the router's congestion report names only edges beyond their
full capacity and says nothing about edges one track short of it.
``scripts/route_margin.tcl`` measures how full those edges are at the last
global route. ``make route-margin`` runs it on ``groute.odb`` and writes
``reports/route_margin.rpt``, and ``make signoff`` makes it with the other
back-end reports.

How usage and capacity are counted
----------------------------------

Usage comes from the routing guides that the route stage stores in
``groute.odb``, so nothing is routed again. A guide is a box of whole
gcells on one layer. A net whose guides cover two neighbouring gcells uses
the edge between them once. The eight clock nets are under the clock
tree's non-default rule with double spacing, and each of their wires takes
three tracks on M6 and M7.

Capacity is the layer's tracks in the gcell row (or column, on a vertical
layer) less the tracks that a supply shape or an obstruction blocks, less
the share that global routing keeps back. With 0.57 um gcells and a 64 nm
M6 pitch, a row holds 8 or 9 M6 tracks. A track is blocked where a wire of
the layer's width would come closer to the shape than the router allows.
Across the track that is the spacing table's value for the shape's width,
which is 72 nm from a strap on M5, M6 and M7. Beside the M5 obstructions
that the route stage lays over the macro pin columns, and past the end of
any shape, it is only the layer's minimum spacing (24 nm on M5). Each pair
of M6 straps (two 0.288 um straps, 0.096 um apart, every 5.4 um) covers
one gcell row and part of the next, so 7 of the 59 rows over a macro have
no free M6 track. Such edges count as blocked and get no percentage.

The share kept back is read from the flow settings, as the route and ECO
stages read it: a quarter of the free tracks on M2 to M5 and none on M6 and
M7. The router takes it off each edge and rounds down, but leaves an edge
that has a free track at least one, so a 12-track M5 edge has 9 and an
11-track one has 8. 100% therefore means no track left that the router may
use. On a 9-track M6 edge, 8 wires make 88.9% and 9 make 100%, so there
"above 80%" means one track left and "above 90%" means none.

The macro row is found from the macro instances in the database. An edge
is over a macro when the point where its two gcells meet lies inside the
macro's outline. The north strip lies between the macro tops and the die
edge, and the rest of the core is everything else inside the core.

The script also compares the free tracks of every edge with the gcell
usage that the router itself stores in the same database, which holds the
blocked and kept-back tracks with the wires. It fails if any edge of M5, M6
or M7 disagrees. Until the change described in section M5 capacity, only
M6 was held to this and the M5 count left the share out.

Results
-------

The figures come from the build of commit ``93570da`` that was signed off,
read from copies of its ``groute.odb`` and ``final.odb``. The release 1.0
build of commit ``dcba245`` wrote the same report, line for line.

================  ================  ======  =======  ======  ======  =====  =====  ====
Layer             Region            Edges   Blocked  Max %   Mean %  >80%   >90%   Free
================  ================  ======  =======  ======  ======  =====  =====  ====
M6                over the macros   6,962   826      88.9    39.5    729    0      1
M6                north strip       354     0        64.3    5.0     0      0      5
M6                rest of the core  58,413  4,404    88.9    18.8    26     0      1
M7                over the macros   6,962   177      66.7    5.3     0      0      1
M7                rest of the core  58,413  1,565    66.7    6.0     0      0      1
M5                over the macros   6,962   0        85.7    3.1     1      0      1
M5                rest of the core  58,413  0        85.7    8.9     1      0      1
================  ================  ======  =======  ======  ======  =====  =====  ====

Max and mean are over the edges with a free track, and Free is the fewest
free tracks left on one edge. Summed over the edges, the M6 edges over the
macros use 40.6% of their tracks against 20.6% in the rest of the core.
No edge on any of the three layers is full or over.

=================================  ======  ======  =====  ======
M6 over the macro                  Max %   Mean %  >80%   Column
=================================  ======  ======  =====  ======
list 0 bank 0 (slot 1)             88.9    53.9    235    186
list 0 bank 1 (slot 2)             88.9    29.8    5      270
list 0 bank 2 (slot 3)             88.9    30.4    5      259
list 0 prediction buffer (slot 4)  88.9    45.3    113    228
list 1 prediction buffer (slot 5)  88.9    52.9    156    196
list 1 bank 2 (slot 6)             66.7    27.1    0      278
list 1 bank 1 (slot 7)             66.7    21.3    0      324
list 1 bank 0 (slot 8)             88.9    57.3    215    172
=================================  ======  ======  =====  ======

Column is the fewest free M6 tracks summed over one gcell column of the
macro. The edges above 80% lie in the middle of the band, at y 52 to 63 um,
over the two outer banks and the two prediction buffers. The outer banks
are where the single overflowing edges of the earlier global routes lay
(see the record "Routing across and into the macro row", section Not
settled). We have not traced which nets fill the rows over the prediction
buffers.

Margin for an ECO
-----------------

=============  ===============  ===========  ================
Free tracks    over the macros  north strip  rest of the core
=============  ===============  ===========  ================
0              0                0            0
1              826              0            554
2              453              0            2,149
3              491              0            1,963
4 or more      4,366            354          49,343
=============  ===============  ===========  ================

The worst M6 edges over the macros have one free track a gcell. There are
826 of them, 729 at 8 of 9 tracks and 97 beside the straps with five
tracks or fewer. An ECO can add one more wire through any of them. A second wire in
the same row would overflow there, and the gate of the route stage stops
on any overflow, unless the router moves the wire to another row by way of
M7, which is 5.3% used over the macros. Across a whole gcell column there
is far more room, at least 172 free M6 tracks over any macro (list 1
bank 0, at x 220 um). So the row as a whole can take more wires, but the
rows at y 52 to 63 um over the outer banks and the prediction buffers can
each take only one.

What was run
------------

``make route-margin`` on the copied databases took 2 s of wall time, on 4
threads. The report of ``final.odb`` (``STAGE=final``) has the same
figures, because the ECO stage made no repair round in that build and the
guides are those of the last global route. The flow itself was not run.

``make route-margin-test`` writes four bad copies of ``groute.odb`` and
requires the report to fail on each with its own finding. It took 4 s and
ended::

  route_margin: groute.odb holds no routing guides, so there is no global route to measure
  route_margin: groute.odb holds no macro, so there is no macro row to report
  route_margin: groute.odb has no M6 tracks, so no capacity can be counted
  route_margin: M6 free tracks differ from the router's on 108 edges, one of them by -1 at gcell x 120, y 92
  route_margin refused all four bad databases

The copies have, in order, every guide removed, the macro master made a
core cell, the M6 track grid removed, and the guides of one net that
crosses list 0 bank 0 on M6 removed.

Limits of these figures:

* Usage is the global router's demand, not the detailed routes. Vias are
  not counted against any edge.
* The check against the router's gcell data compares two readings of the
  same database. It shows that our count matches the router's, not that
  the router's model matches the detailed router.
* The M5 rows of the release 1.0 and 1.1 figures above leave out the
  quarter of the tracks kept back there (see section M5 capacity).
* The ECO stage set no layer adjustment before its incremental global
  route when this record was written. The router turned out to carry the
  routing stage's adjustments in the database, and the ECO now sets them
  itself (record "ECO global route capacities").

Release 1.1
-----------

``make route-margin`` on the release 1.1 layout (commit ``8ad7a97``, the
RTL with the 8-sample shapes and the reset bypass built from cells) gave
the figures below at the final global route. The 8-wide and 8-tall paths
added about 700 cells, mostly in the interpolation and BDOF control,
and the macro row carries more M6 wire than in release 1.0.

=================================  ===========  ===========
M6 over the macros                 release 1.0  release 1.1
=================================  ===========  ===========
Max%                               88.9         100.0
Mean%                              39.5         45.5
Edges above 80%                    729          999
Edges with one free track          826          1,168
Full edges (no free track)         0            1
Edges over capacity                0            0
=================================  ===========  ===========

The full edge lies over list 0 bank 0 at (75.24, 49.30) um, 9 wires on 9
tracks, and list 0 bank 0 and list 1 bank 0 carry the most edges at 8 of
9 (322 and 337). The row still routes without overflow at global route
and with no violation after detailed routing, but an ECO that needs an
M6 track across list 0 bank 0 at that height would have to take M7,
which is 5.9% used over the macros.

The report also shows one M5 edge in the core outside the macro row at
3 wires on 2 tracks (150%). Our M5 count uses the tracks without the
quarter that global routing keeps back there, and it agrees with the
router's own free tracks on only 191 of about 69,000 M5 edges (most
differ by 2 or 3 tracks, the quarter kept back), so the report is not a
reliable count on M5. The router's congestion report had no
overflow, and detailed routing left no violation. We did not look into
that edge further.

M5 capacity
-----------

The release 1.1 report showed an M5 edge at 3 wires on 2 tracks, and its
M5 free tracks agreed with the router's own on only 191 edges. There were
two causes. The count did not take off the quarter of the free tracks that
global routing keeps back on M5 (``groute_adjustments`` in the flow
settings), so most edges were 2 or 3 tracks off. Our blocking rule was
also stricter than the router's in two places that only M5 has. Past the
ends of the straps that stop at the macro row, and beside the M5
obstructions over the macro pin columns, the router blocks only the tracks
within the minimum spacing, where we had taken the 72 nm of the width
table. Where such a strap end met a busy pin channel, we counted fewer
tracks than the router had and the edge looked over capacity.

We found the router's rules by routing copies of the trial database again
with nothing kept back and with half of every layer kept back. With
nothing kept back, the new count met the router's on every edge of M5, M6
and M7. With half kept back it met the router's on every edge once an edge
with one free track keeps it (188 such edges on M5, 523 on M6 and 1,500 on
M7), which is the rounding that the script now uses.

The script reads the layer adjustments from the flow settings, takes them
off as the router does, and fails if its free tracks differ from the
router's on any edge of M5, M6 or M7. The report header names the shares.
The M6 and M7 counts are unchanged, because neither layer keeps a track
back and neither has strap ends or obstructions that the change affects.

The figures below are read from copies of ``groute.odb`` of a trial build
of commit ``09b37fa`` at the 833 ps clock, with repair changes in the flow
that were not committed. Before is the report of ``09b37fa`` on the same
database.

===================================  ==========  ==========
M5 on the trial database             before      after
===================================  ==========  ==========
Edges equal to the router's          191         69,430
Rest of the core, max %              200.0       100.0
Rest of the core, mean %             9.1         12.2
Rest of the core, full edges         1           4
Rest of the core, over capacity      1           0
Over the macros, max %               58.3        77.8
North strip, max %                   27.3        37.5
===================================  ==========  ==========

Lines of the new report::

  M5    over the macros     6962       0   77.8    3.9     0     0     0     1
  M5    north strip          354       0   37.5    2.0     0     0     0     3
  M5    rest of the core   58413       0  100.0   12.2     8     4     0     0
  ...
  M6           69828  none
  M7           69430  none
  M5           69430  none

The edge at 200% lies at (83.51, 37.62) um, just south of the east edge
of list 0 bank 0, where a strap pair beside its pin column ends. It holds
4 wires. We had counted 2 tracks, and the router counts 6 free tracks and
keeps 2 back, so the edge is full but not over. All four full M5 edges lie
at the south ends of the pin-column obstructions of list 0 bank 0, list 0
bank 2 and list 1 bank 2 (x 83.5, 110.9 and 191.2 um, y 37.62 and
39.90 um), where wires leave the pin channels. No M5 edge is over
capacity, as the route stage's congestion report also says.

The M6 figures over the macro row on the trial database are below, with
those of the two releases. The straps of the next release over the macro
row will change these rows first.

==========================  ===========  ===========  =============
M6 over the macros          release 1.0  release 1.1  trial, 833 ps
==========================  ===========  ===========  =============
Max %                       88.9         100.0        88.9
Mean %                      39.5         45.5         46.0
Edges above 80%             729          999          1,026
Edges with one free track   826          1,168        1,223
Full edges                  0            1            0
Edges over capacity         0            0            0
==========================  ===========  ===========  =============

On the trial, list 0 bank 0 and list 1 bank 0 again carry the most edges
at 8 of 9 tracks (365 and 296), and the fewest free M6 tracks summed over
one gcell column is 141, over list 0 bank 0.

``make route-margin-test`` now writes five bad databases. The fifth is the
trial database routed again with half of the M5 tracks kept back, where
the settings give a quarter. The test took 8 s and ended::

  route_margin: groute.odb holds no routing guides, so there is no global route to measure
  route_margin: groute.odb holds no macro, so there is no macro row to report
  route_margin: groute.odb has no M6 tracks, so no capacity can be counted
  route_margin: M6 free tracks differ from the router's on 25 edges, one of them by -1 at gcell x 124, y 86
  route_margin: M5 free tracks differ from the router's on 68457 edges, one of them by -3 at gcell x 100, y 19
  route_margin refused all five bad databases

As a control, the same database routed again with the shares of the
settings passed, with every edge equal on all three layers. So the fifth
fault is refused for its M5 share, not for being routed again.

What was run and what was not:

* ``make route-margin`` and ``make route-margin-test`` on the copied
  databases, on 4 threads, with ``route.odb`` marked old so that make did
  not run the flow. The report of the trial's ``route.odb``
  (``STAGE=route``) also agreed on every edge.
* The probes with nothing and with half kept back, and the control, were
  run by hand and are not part of the test.
* The release 1.0 and 1.1 databases are no longer on this machine, so
  their M5 rows were not counted again. Their M6 rows need no recount.
* No master in this design has shapes on M5 to M7, so the rule for them
  (the width table, as for straps) has not been compared with the
  router's.
* Only shares of 0, a quarter and a half were tried. The rounding of other
  shares is held to the router's only by the check itself.

Release 1.2
-----------

Release 1.2 adds M5 straps at a 1.35 um pitch and two M7 pairs over each
macro, and puts the cell grid's M5 straps at 2.7 um, for the IR drop at
1.2 GHz (`release_1_2 <release_1_2.rst>`_). ``make route-margin`` was read
with each grid change. The last column is the release 1.2 build, the
layout of commit ``15e2206``, at its final global route. The count is the
one of section M5 capacity, which on M6 and M7 is the same as before.

=================================  ===========  =================  ===========
Over the macros                    release 1.1  denser macro grid  release 1.2
=================================  ===========  =================  ===========
M6 max%                            100.0        88.9               88.9
M6 mean%                           45.5         45.8               41.0
M6 edges above 80%                 999          1,117              788
M6 edges with one free track       1,168        1,223              910
M6 full edges                      1            0                  0
M7 max%                            \-           55.6               66.7
M5 max%                            \-           100.0              83.3
Edges over capacity, M5 to M7      0            0                  0
=================================  ===========  =================  ===========

The middle column is the release 1.1 RTL at 833 ps with the denser grid
over the macros only (commit ``ee54618``). The macro grid's M7 pairs
take a third of the M7 tracks over each macro, and M7 there is still at
most two thirds used. The release 1.2 RTL puts fewer wires across the
macro row on M6, and no M6 edge over the macros is full. In the rest of
the core the denser M5 straps leave 19 M5 edges above 80% and 5 above
90%, with none over capacity, and detailed routing had no violation.
