Routing across and into the macro row
=====================================

These runs took the first placed database of the real netlist (``place.odb``
at LANES = 2, 59,281 synthesized cells) through ``flow/cts.tcl`` and
``flow/route.tcl`` in a scratch build folder. They decided the global
routing adjustments and the M5 obstruction along each macro pin column.

Global route over the macro row
-------------------------------

The first global route stopped at the gate with 161 gcell edges over their
adjusted capacity. All were horizontal. 140 of them sat over the macros
the rest in the strip between the macro tops and
the north die edge, where the window stream pins enter. The edges over the
macros had a capacity of six tracks and a demand of seven. The macros block
M1 to M4, so a horizontal wire crosses the macro row on M6 alone, and with
the stock reserve of 25% and the M6 straps an M6 gcell edge keeps six
tracks.
M6 and M7 reach no cell pins, so their reserve was cut to 10%, then 5%.

A region adjustment of 0 over each macro on M6 and M7 was tried as well. It
made things worse (130 edges, many of them left with a single track) and
was dropped.

The one edge left at 10% and at 5% is at (218.3, 59.9), just inside the pin
edge of ``g_win_bank[0].u_bank1``. Its nets are list 1 wrapper nets
(``wdata_q``, ``waddr_q`` and their inverters) whose cells were placed east
of the macro row (x 229 to 235, y 58 to 61), so their wires cross the macro
on M6 to reach the channel pins. This is a placement matter, and the gate
still stops the flow on it.

Detailed route at the pin columns
---------------------------------

A detailed route run past the gate on the same global routes did not close:
795 violations after four rounds (689, 292, then 795), 698 of them at two
pin columns, ``g_win_bank[2].u_bank0`` (x 110.4) and ``g_win_bank[0].u_bank1``
(x 218.6). They were V5 cut shorts and cut spacings stacked up the column at
x 218.59 to 218.62, and M4 corner and end-of-line spacings between signal
wires and the macro's own supply rails at x 110.37.

The pin centres of these two macros lie within 4 nm of an M5 track (grid
origin 12 nm, pitch 48 nm). The router then lands every pin by a V4 via on
that one track and the vias and their M4 enclosures collide with each other
and with the ends of the macro's own M4 supply rails, which stop 24 nm from
the pins. The other six macros have their pin centres 8 to 18 nm off the
track grid, and the router leaves their pins on M4 into the channel. The
route stage now puts an M5 obstruction along each macro pin column, so every
macro is reached the way the clean six were, whatever its position.

Results
-------

All figures at the slow corner in ``func`` unless named, from the reports of
``flow/route.tcl`` (``groute.rpt``) and the router's final iteration.

=========================  ===========  ===========  ==========  ==========
Run                        GR overflow  DR           Setup at    Hold FF
                           (edges)      violations   GR (ps)     at GR (ps)
=========================  ===========  ===========  ==========  ==========
a: 25% on M2 to M7         161          not run      +21.7       +10.8
b: M6, M7 at 10%           1            not run      +16.5       +11.5
c: b, M6, M7 0 on macros   130          not run      +18.2       +12.1
d: M6, M7 at 5%            1            795 (probe)  +16.5       +11.5
e: d, M5 pin columns       2            0 (probe)    +22.0       +12.1
f: M6, M7 at 0 (23:28)     0            0            +24.1       +5.5
=========================  ===========  ===========  ==========  ==========

Run e took 47 s of wall time for the whole stage on 8 threads.

Run f is on the placement of the 23:28 build, with the shared tie cells of
`route_tie_cells <route_tie_cells.rst>`_ and the cell moves of
`drc_grid_vias <drc_grid_vias.rst>`_. Since the reserve of tracks serves the
way into cell pins, and M6 and M7 reach none, they keep no tracks back. That
removed the last edge, and the gate let detailed routing start.

Not settled
-----------

The detailed routes of runs d and e were probes past the gate, since both
global routes left one or two edges over their adjusted capacity, each by
one track. The edges lay at the pin edges of ``g_win_bank[0].u_bank1`` and
``g_win_bank[0].u_bank0`` and follow from the bank wrapper registers that
the placer puts in the ends of the macro band, beyond the outer banks. With
no reserve on M6 left, a denser placement there has no margin at global
route.
