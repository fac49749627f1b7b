Release 1.5
===========

Release 1.5 is the area-recovered base of the next spin. It is laid out
again from RTL at a die of 285.12 x 71.28 um (248 rows of 5,200 sites),
89% of release 1.4's, with release 1.4's function folded into the RTL
(the counter freeze bit and ID revision 3), an ``ID`` revision whose 16
bits each come from a kept tie cell, and 40 spare cell groups for a
later metal-only fix. The outline and the channel width come from the
outline trial (`release_1_5_outline <release_1_5_outline.rst>`_), the
levers from the measurement of release 1.4
(`release_1_5_area <release_1_5_area.rst>`_), and the spare cells, the
chain order and the revision ties have records of their own
(`spare_cells <spare_cells.rst>`_, `scan_reorder <scan_reorder.rst>`_,
`revision_ties <revision_ties.rst>`_).

Closure at the new outline
--------------------------

The target is the specification's: standard cells, spare cells, taps
and fill left out, at most 95% of release 1.4's 11,093.4 um2, that is
10,538.7 um2, at placement and after routing. The first layouts of the
release RTL at the new outline met timing everywhere but came out over
it, so each run below changed one cause that its reports showed. Every
run is the whole flow to the ECO stage on the main checkout at eight
threads (the first at four). Setup and hold are the flow's own, on the
extracted routes at the start of the ECO stage (SS and FF, ``func``).
Area is the ``logic cells`` line of ``scripts/utilization.tcl`` on the
final database.

====  ===============================================  ==========  =======  ======  =====================================
Run   Change                                           Area, um2   Setup,   Hold,   What the reports showed next
                                                                   ps       ps
====  ===============================================  ==========  =======  ======  =====================================
1     synthesis at high effort, HB hold cells at 5 ps  10,572.6    +29.6    +6.8    hold buffers 124 um2, most on scan
      (no spare cells, no revision ties yet)                                         links between clock leaves
2     synthesis at its highest effort, chains          10,516.0    +27.3    +6.7    met; the sign-off's slack,
      reordered by clock leaf                                                        electrical, placement and routing
                                                                                     checks passed on it
3     revision ties and the 40 spare groups, spare     10,554.3    +22.9    +5.6    the 80 spare flops made the tree
      flops as sinks of the tree builder                                             later, hold buffers 103 um2
4     spare flops taken off before the tree and hung   10,653.7    +26.2    +1.9    setup repair at global route resized
      on the nearest ungated leaf after it                                           and rebuilt logic on paths that met
                                                                                     (1,548 cells, 90 um2)
5     setup repair margins 10 and 5 ps                 \-          \-       \-      stopped at global route, the same
      (were 20 and 10)                                                               rebuilding
6     setup repair only where a path misses its        10,576.9    +10.4    +5.6    no rebuilding at global route; hold
      margin                                                                         buffers 88 um2
7     hold margins 3 ps, electrical margin 5% at the   10,553.5    +17.0    +5.4    hold buffers 87 um2, most after gates
      tree stage                                                                     of the bank wrappers, window ports
                                                                                     and sequencer
8     macro clock pins at least 50 ps early            10,544.9    +21.4    +5.6    138 output port buffers, 12 um2
9     no buffers on the output ports                   10,518.7    +24.3    +4.4    met: the release layout
====  ===============================================  ==========  =======  ======  =====================================

Run 4 shows the run-to-run spread that the measurement of release 1.4
found as well (86 um2 between two layouts of one netlist): the placement
moved with the spare groups in it, the tree stage met setup by less and
repair rebuilt more. Runs 6 to 9 each keep what the one before kept.
The hold margins of run 7 are 3 ps over the 10 ps uncertainty at the
tree and at global route, because the extracted hold at FF came out
within 0.6 ps of the global route's in runs 1 to 6.

Release build
-------------

The release build is ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of ``1db0303`` (the flow of run 9) beside the lock, at eight
jobs and threads. Its synthesized netlist, every stage file and the
final DEF and hand-off netlist came out byte for byte the same as those
of run 9 on the main checkout (``final.def`` sha256 ``aea0d3579894``,
hand-off netlist ``3f99e66fafd4``). The first pass stopped after 12 minutes at the model check of
the Liberty views, which was then moved behind the sign-off run and
listed in ``signoff/pending``. The second pass, with the checkout
brought to ``83a2a49`` (changes to make targets, documents and the
cell-kind script only, so every stage kept its content stamp), ran for
48 minutes:

==================================  =====================================================
Step                                Result
==================================  =====================================================
Channel report                      fewest free tracks at a mouth 40 (M3), 35 (M5) and
                                    50 (M7), against a rule of 2
Spare table                         40 groups, 640 cells, unchanged from the floorplan;
                                    its test refused a swapped and a moved spare cell
Area by kind                        10,381.9 um2 at placement, 10,485.5 after the tree,
                                    10,518.7 final, spare cells left out
``make revision-ties``              16 tie cells of their own give revision 0x0003
Chain trace and ``make scan-sim``   chains of 1,801, 1,800, 1,801, 1,801, 1,803, 1,800
                                    and 1,801 flops on ``core_clk`` and 61 on ``cfg_clk``,
                                    all 12,668 flops on a chain; 400 bits through each
                                    chain without a mismatch
``make xcheck xcheck-final``        passed on the RTL, the synthesized and the final
                                    netlist, with the bench's counts unchanged
Record sign-off run                 ``SIGNOFF PASS weaver_dmvr: 28 passed``, record
                                    written (not compared)
``--release`` at ``7711962``        ``SIGNOFF PASS weaver_dmvr: 29 passed``, the record
                                    check 19 of 19 within tolerance (35 minutes)
``make model-check``                failed at SS and FF, see Open
==================================  =====================================================

The record run's figures::

  figures: ... synth_cells=63502 die_area_um2=20323 core_area_um2=18802 cell_area_um2=10604
  wire_length_um=3.8522e+05 power_mw=79.604 period_ns=0.833 setup_slack_ns=0.028499
  hold_slack_ns=0.006136 ...

Its ``cell_area_um2`` holds the spare cells. Setup is +28.5 ps at SS in
``func``, hold +6.1 ps at FF and +26.3 ps at SS in both modes, IR drop
0.96% on each rail (estimate), power 79.60 mW on the 16x16 workload with
54.00 mW in the SRAMs (estimate), 68,586 placed cells, coverage 99.8% of
lines and 99.2% of branches, and 26 of 30 mutants and 17 of 20 control
mutants caught.

``make power-runs`` then took the power of each shape workload and of
the idle window on the same build, each in a sign-off run of its own
(estimates on the SRAM abstract). The first try stopped in the power
table, which put the first spare flop's clock in no unit, so the table
now counts the spare cells as a unit of their own, and the three other
shapes and the idle window ran side by side with the release run. The
idle run judged its 45 mW goal with the other goals (``goals 8 of 8
items passed``).

============  ===========  ====================  ===================
Workload      Power, mW    Standard cells, mW    Release 1.4, mW
============  ===========  ====================  ===================
16x16         79.604       25.601                80.083
16x8          75.332       23.818                75.778
8x16          74.790       23.163                75.253
8x8           71.082       21.551                71.525
idle          39.051       6.020                 39.403
============  ===========  ====================  ===================

The four-state bench needed no change of count: the spare flops are
counted with the other flops (their data inputs are tied low, so they are
known after the first clock of the reset), the revision ties are no
registers, and the clock gates and register groups are those of release
1.4 (review row A5).

Open
----

* The Liberty views fail the model check. At SS the north inputs' setup
  is 9.65 ps worse in the view than flat, and the least periods are
  23.27 ps (``core_clk``, 833.00 against 809.73 ps) and 117.01 ps
  (``cfg_clk``) longer. At FF the ``cfg_clk`` least period is 13.01 ps
  longer. Release 1.4's views agreed within 0.3 ps. Two causes were ruled
  out on this layout: a view written with the two clocks as asynchronous
  groups, without the crossing bounds that the writer cannot keep, gave
  the same periods, and flat timing with ``scan_en`` left free gives the
  flat periods.
* The pins keep their edges and regions but not release 1.4's order
  along each edge. The floorplan gives each region's group to the pin
  placer, which orders it anew by connectivity, as it did between
  earlier releases. Keeping the order needs an ordered group per region,
  taken from release 1.4's LEF, and a new layout. A trial outside the
  checkout gave each group to the placer as an ordered group
  (``set_io_pin_constraint -group -order``) in the order of release
  1.4's hand-off LEF, and ran the release flow to global route on the
  same synthesized netlist. The 434 signal pins read from both then stood in release
  1.4's order on their edges, global route had no overflow, setup was
  +23.4 ps and hold at FF +4.7 ps (the release layout: +15.7 and
  +5.3 ps), and the cells took 10,502.2 um2 against 10,518.8 um2 at the
  same stage, spare cells left out. It was not routed in detail or signed
  off, and it needs the release 1.4 order as a committed file with its
  generator.
* The area target holds by 20.0 um2.
