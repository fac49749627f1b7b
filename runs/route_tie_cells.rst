Write-mask tie cells
====================

These runs took ``build/weaver_dmvr/place.odb`` of the 23:15 build through
``flow/cts.tcl`` and ``flow/route.tcl``. They decided the sharing of the
tie cells on the macro write masks.

The RTL ties every ``wmask_in`` bit of the eight macros high, and synthesis
gives each bit a TIEHI cell of its own, 512 in all. No cell can stand in the
pin channels, which lie under a hard placement blockage, so the placer put
the tie cells in the nearest free rows: the ends of the macro band west of
``g_win_bank[0].u_bank0`` (x 71) and east of ``g_win_bank[0].u_bank1``
(x 229), and the centre gap (x 131). Their wires then cross one or two
macros on M6, the only horizontal layer over a macro. The three edges over
capacity in the first global route, each with a demand of nine tracks
against eight, all held such nets. One of them, in the gcell from
(217.74, 62.70) to (218.31, 63.27), carried ``net3936`` from a TIEHIx1 at
(228.92, 63.48) to ``wmask_in[14]`` of ``g_win_bank[1].u_bank1`` at
(207.76, 63.70), across ``g_win_bank[0].u_bank1``.

``flow/cts.tcl`` now keeps one tie cell of each kind per macro, drives all
its mask pins from it, and places it under the mouth of the macro's pin
channel. The first try let timing repair split the shared cell again, one
tie per load, and place the copies at the band ends as before, so the
shared cells and their nets are now ``dont_touch``.

=====================================  ==============  ==========
Run                                    GR overflow     Tie cells
                                       (edges)
=====================================  ==============  ==========
one tie per pin                        3               512
shared, split again by repair          5               512
shared and dont_touch                  1               8
=====================================  ==============  ==========

Setup at global route stayed between +18.1 and +22.2 ps (SS, func) and hold
between +11.8 and +12.5 ps (FF).

The edge left is at (81.5, 45.0), inside ``g_win_bank[0].u_bank0`` next to
its pin edge. Its nets are the list 0 wrapper nets of banks 0 to 2, whose
cells stand west of the macro row, so they cross bank 0 to reach the
channel. That is a matter of placement, and the gate of ``flow/route.tcl``
stops the flow on it. The fanout of 64 on each shared tie cell is within
every limit that the constraints set, but sign-off's electrical check has
not yet been run on it.
