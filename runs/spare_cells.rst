Spare cells
===========

These runs added the spare cell groups of release 1.5 to the layout
flow. The spare build is ``make views`` at four threads on the release
1.5 RTL, with the 264 rows and 5,520 sites of the release 1.4 outline
that the Makefile still gives. For comparison the same synthesized
netlist went through the flow of ``9c85c1d``, which has no spares, up to
the ECO stage in a scratch folder outside the checkout. Every run used
the one placement seed of the settings, so a difference of a few
picoseconds between them may be placement noise as much as the spares.

The floorplan places 44 groups of 16 LVT cells on a 14 by 4 grid
(21.29 by 17.82 um), and leaves out 12 grid points under the macro row
and in the pin channels::

  spares: 44 groups of 16 cells (704 cells, 93.7 um2) on a 14 x 4 grid of 21.29 x 17.82 um, 12 grid points left out
  spares: worst distance to a group 19.59 um at (229.55, 55.48)

The floorplan stage alone with ``CORE_ROWS=248 CORE_SITES=5200``, the
release 1.5 outline of 285.12 by 71.28 um, gave 40 groups on a 13 by 4
grid (21.60 by 16.74 um) with a worst distance of 21.17 um. Later stages
were not run on that outline.

Route gate
----------

The first global route of the spare build had one gcell edge one track
over capacity, at (77.5, 35.9) just below ``g_win_bank[0].u_bank0``,
where the build without spares had none. Repair on the global routes
cleared it, and the second global route found no overflow. The router
still wrote the first route's overflow marker into the second route's
congestion report, so the gate of ``flow/route.tcl`` stopped the stage
on an edge that no longer overflowed. The route stage now drops the
first route's markers before the second route. The spare build then
passed the gate, and detailed routing ended with 0 violations and 0
antenna violations.

With and without spares
-----------------------

Setup is at SS and hold at FF, both in ``func``, from each stage's log.
Cells leave out taps, fill and macros. A third build placed the groups
without their two flops (14 cells each) and stopped after the clock
tree stage, to tell the flops' share from that of the changed placement.
Hold buffers are counted on ``cts.odb`` by the cells that each one
feeds, where "other" is mostly the next buffer of a chain.

==================================  ==================  ==================  ==================
Figure                              Without spares      Gates only          With spares
==================================  ==================  ==================  ==================
Setup, hold after the clock tree    +19.4 ps, +14.2 ps  +26.2 ps, +14.9 ps  +23.6 ps, +15.0 ps
``core_clk`` sinks                  12,527              12,527              12,615
``core_clk`` tree latency           277.6 to 295.2 ps   277.1 to 289.1 ps   297.6 to 314.6 ps
Hold buffers at the clock tree      3,265               3,627               4,539
feeding SI, D, other                2,010, 237, 1,018   2,019, 283, 1,325   2,120, 352, 2,067
Setup, hold at global route         +22.1 ps, +12.4 ps  \-                  +20.7 ps, +12.5 ps
Setup, hold after the ECO stage     +28.2 ps, +13.0 ps  \-                  +24.4 ps, +12.5 ps
Cells after the ECO stage           74,059              \-                  75,903 (704 spare)
==================================  ==================  ==================  ==================

The spare flops add 88 sinks to the ungated ``core_clk`` tree. With
them the tree came out 20 ps later, where the gates alone left it as it
was, and hold repair at the clock tree stage put in 912 more buffers
than with the gates alone, most of them as longer buffer chains. The
changed placement accounts for the other 362. About 1,140 of the extra
cells remain after the ECO stage, 1.5% of the block. Power was not
measured, and no change to the tree settings was tried.

The hand-off timing reports of the spare build give a worst setup of
+24.37 ps at SS and a worst hold of +12.51 ps at FF, both on
``core_clk`` in ``func``, and hold at FF in ``shift`` is the same
+12.51 ps. ``make spare-table`` found all 44 groups on ``final.odb``
with their masters, fixed, abutted in one row and with both flops on a
core chain, clocked from ``core_clk`` through 8 to 10 buffers.

Checks
------

==========================================  ==========================================
Run                                         Result
==========================================  ==========================================
``make check-floorplan``                    all targets met, worst spare distance
                                            19.59 um over 63,772 row points
``make check-floorplan-test``               all eight bad floorplans refused, the
                                            four spare ones each with its own finding
``make ci-checks``, ``ci-checks-test``      passed in both modes with 704 spare cells,
                                            all seven faults refused
``make equiv-ci``, ``equiv-place``          equivalent (exit 0), 2,126 taps and end
                                            caps dropped, no setting needed
``make scan-sim`` on the hand-off netlist   core chains of 1,802 and 1,803 flops, 400
                                            bits through each chain, no mismatch
``make xcheck-final``                       pass, no flop outside the groups without
                                            reset unknown in reset
``make spare-table``, ``spare-table-test``  44 groups, 704 cells; both bad copies
                                            refused
==========================================  ==========================================

The four-state bench counts the sequential cells of the netlist and
binds a probe to each. The 88 spare flops are in both counts and among
the 11,099 bits of other flops, none of which was unknown in reset, so
the bench was not changed.

The sign-off's logic checks ran on the spare build with ``--only
structure,equiv,rtl,crossings,gatesim``. Crossings, equiv, rtl and
gatesim passed. In rtl 1,645 of 39,311 compare points rest on 20,000
random cycles rather than a proof, the first of them
``u_bdof.flow3_numerator[10]``, and no spare flop is among them. No
check named a spare cell anywhere in its report. The open outputs, the
tied inputs and the extra registers drew no finding, so no allowance or
``[[inserted]]`` entry was added. Structure failed on an
``[[allow]]`` entry that matches no finding, ``unread_input
cfg_wdata[2]``, which release 1.5 reads since the freeze bit went into
the RTL. That entry is left for the change that owns it.

A second sign-off run with ``--only slack,electrical,clocks`` passed all
three checks, with a worst setup of +28.5 ps and a worst hold of
+12.2 ps by the sign-off's own timing, and ``make early`` on the placed
design passed. The other sign-off checks, the power runs and ``make
signoff`` as a whole were not run on the spare build.
