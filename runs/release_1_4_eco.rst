Release 1.4 functional ECO, layout stage
========================================

Release 1.4 adds the counter freeze bit (CONTROL bit 2) and ID revision 3
to the signed-off release 1.3 layout of ``5103639``. The RTL change is the
patch in ``eco/``. The layout is not rebuilt. Instead we synthesize the
patched RTL with the base's script, find the registers whose next state
changed, copy their fan-in cones from the new netlist into the routed
release 1.3 database, and route and repair only what the ECO touched. The
figures below come from ``make eco-views`` on this branch at ``1548582``,
with the release 1.3 database copied from a build of ``5103639``, and from
the sign-off run ``build/signoff/eco_layout`` on that layout. At
``5de8303``, where the stage's checks moved into a file of their own, the
stage wrote the same database and ``final.def`` byte for byte.

Changed registers
-----------------

``make eco-compare`` pairs the registers of the base and the patched
netlist by name. That comparison names one register whose next state
differs and two registers that only the patched netlist has. It also
counts 133 points that rest on the new registers without naming them.
These are found in the patched netlist as the registers whose D cone, cut
at register outputs, reaches a new register's output. A second job holds
the new registers at 0 (the freeze bit's reset value) and compares all
26,683 points. It finds ``acc_rdata[0]`` alone, so nothing else in the
block changed. ``make eco-compare-test`` swaps the D inputs of two counter
bits in a copy of the patched netlist, and the second job refuses it.

=================================================  =====  ==============================
Registers (``build/eco/changed_registers.txt``)    Count  Why
=================================================  =====  ==============================
``u_cfg_regs.freeze``                              1      new
``u_cfg_bridge.hold_wdata[2]``                     1      new, write data bit 2 is read
``u_cfg_regs.acc_rdata[0]``                        1      ID bit 0
``u_cfg_regs.acc_rdata[2]``                        1      reads ``freeze``
``u_cfg_regs.g_counter[0..3]``: low, high,         132    count only while not frozen
low_ones
Total                                              136
=================================================  =====  ==============================

The cones of these 136 registers hold 601 cells (589 in ``u_cfg_regs``, 6
in ``u_cfg_bridge`` and 6 inverters at the top level), with 166 register
outputs and two ports (``cfg_req``, ``cfg_wdata[2]``) as leaves
(``build/eco/cones.rpt``). Most of them are the four counters'
incrementers, which are copied whole because every counter bit's D
changed.

The ECO stage
-------------

``flow/functional_eco.tcl`` starts from ``build/weaver_dmvr/eco.odb``, the
routed and repaired database before fill. It creates every cone cell and
net under the prefix ``feco_``, maps each leaf to the database by the
register's instance name or the port's input buffer, and moves each
changed register's D to its new cone. ``cfg_wdata[2]``, which release 1.3
leaves unread, gets an input buffer like those of its bus neighbours
(``feco_input_cfg_wdata_2``). Cells whose outputs then drive nothing are
removed again and again, which took 565 cells of the old cones, 556 of
them named in ``u_cfg_regs`` and 9 repair buffers
(``build/eco/removed_cells.txt``).

The two new flops become scan flops (``SDFHx1``) as in the scan swap.

=================================  ======================================  =====  ============================================
Flop                               Clock leaf                              Chain  Between
=================================  ======================================  =====  ============================================
``u_cfg_regs.freeze``              ``clkbuf_leaf_5_u_cfg_regs__0141_``     1      ``u_bilinear0.previous_row[53]`` and
                                   (below ``u_cfg_regs.u_clock_gate``)            ``u_bilinear0.bil_data[32]``
``u_cfg_bridge.hold_wdata[2]``     ``clkbuf_leaf_2_cfg_clk``               7      ``u_cfg_bridge.u_ack_sync.u_stage2`` and
                                                                                  ``u_cfg_bridge.hold_addr[3]``
=================================  ======================================  =====  ============================================

Each clock leaf is the nearest one of its tree to the flop's first place,
and each chain position is the nearest pair of neighbours of a chain of
the flop's own clock, with no synchronizer first stage on either side.
The chain trace of the hand-off netlist (``build/eco/views/reports/scan_chains.rpt``)
and ``make eco-scan-sim`` (400 bits shifted through each chain, no
mismatch) agree on the two changed chains:

=====  ======================  ======================
Chain  Release 1.3             Release 1.4 ECO
=====  ======================  ======================
1      1,789 flops, inverted   1,790 flops, plain
7      60 flops, plain         61 flops, inverted
=====  ======================  ======================

The core chains stay at 1,789 to 1,791 flops (0.11% spread).

The new cells are legalized with every start cell locked. The wires of
805 touched nets are taken off, and the incremental global route and the
detailed route lay them again around the start's wires with no
violations. Repair then runs with every start cell and every net that no
new cell touches set dont_touch, and aims at the start's own worst slacks
(25 ps setup, 10 ps hold).

=====================================  ======================================
Change (stage and ``[frozen]`` check)  Count
=====================================  ======================================
Cells added                            606: 601 cone cells, 2 scan flops, 1
                                       port buffer, 2 hold buffers
Cells removed                          565
Start cells moved or resized           0
ECO cells resized by repair            8 (7 cone cells and the port buffer)
Nets routed again by the stage         805
Nets whose wires differ (sign-off)     1,380
=====================================  ======================================

Sign-off counts more rerouted nets than the stage touched, because the
router may move the wires of neighbouring nets to make way. The 606 added
cells are within twice the 601 cone cells.

Timing
------

The first route of the copied cones read -94.3 ps of setup at SS on the
counter paths. The cones come straight from synthesis, and a cone inverter
(``feco_u_cfg_regs._0932_``, INVx3) drives 118 loads that the release 1.3
repair had buffered in its own copy. Repair resized seven cone cells (that
inverter to INVx6) and closed it to +24.8 ps. The two hold buffers sit on
the new scan links into and out of ``freeze``.

The hand-off timing reports, one mode and corner a session:

=========  ==================  ==================  ==================  ==================
Scene      Setup, release 1.3  Setup, ECO          Hold, release 1.3   Hold, ECO
=========  ==================  ==================  ==================  ==================
func SS    +24.09 ps           +23.77 ps           +29.47 ps           +29.48 ps
func FF    +180.53 ps          +179.53 ps          +10.84 ps           +9.18 ps
shift SS   +6716.71 ps         +6716.34 ps         +29.47 ps           +29.48 ps
shift FF   +7109.64 ps         +7108.62 ps         +10.84 ps           +9.18 ps
=========  ==================  ==================  ==================  ==================

The worst setup at SS is the ``pred_ready`` input in both, and it moved by
0.3 ps because the port budgets count from the mean register arrival,
which the two new flops shift. The worst hold at FF is the scan link into
``u_cfg_regs.sticky_error``, which shares ``clkbuf_leaf_5_u_cfg_regs__0141_``
with ``freeze``. That leaf now drives 9 flops instead of 8, and its later
edge costs the link 1.7 ps. The link and the clock net are start nets, so
the ECO's repair leaves them alone.

The sign-off run ``build/signoff/eco_layout`` (``--only
frozen,slack,electrical,routing,antenna,placement``) passed all five
judged groups, with antenna not applicable on this kit::

  PASS  placement    4 of 4 items passed
  PASS  frozen       7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: ... setup_slack_ns=0.025936 hold_slack_ns=0.009186

Setup is +25.9 ps against +26.0 ps in the release 1.3 record run, and hold
+9.2 ps against +11.1 ps. ``make eco-equiv-rtl`` proves the hand-off
netlist equal to the patched RTL with scan held off. ``make eco-layout-test``
shows the stage's own checks reporting a moved start cell, a resized one
and a net without wires on a faulted copy of the database.

The ``[frozen]`` table of ``signoff/weaver_dmvr_eco.toml`` starts from
``build/eco/start.def`` (a copy of the release 1.3 ``final.def``), keeps
ports, placement, clock tree, pins, pin order and outline, and excepts the
two new flops and the 565 removed cells, which
``scripts/eco_frozen_except.py`` writes from the ECO build's lists.
Without the exceptions, the check failed on exactly those: 565 removed
cells under placement and the two added flops under clock tree.

Sign-off of the ECO
-------------------

The whole sign-off of the ECO (``signoff/weaver_dmvr_eco.toml``, with
``--record``) ran on the layout of the stage at ``e7899bb`` and ended in
``SIGNOFF PASS``, 29 checks passed, with antenna, rebuilt, levels, faults
and record not applicable (record because the run wrote the ECO's rows of
``runs/signoff.csv``)::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        18 of 18 items passed
  figures: ... power_mw=80.083 setup_slack_ns=0.025936 hold_slack_ns=0.009186
  SIGNOFF PASS weaver_dmvr-eco: 29 passed

==============================  ===================  ===================
Figure                          Release 1.3 record   Release 1.4 ECO
==============================  ===================  ===================
Power, 16x16 workload           80.08 mW             80.08 mW
IR drop, worst rail             0.885%               0.885%
Setup at SS                     +26.0 ps             +25.9 ps
Hold at FF                      +11.1 ps             +9.2 ps
Placed cells                    75,196               75,237
Synthesized cells               66,246               66,450
Utilization                     63.06%               63.08%
Wire length                     398,367 um           400,605 um
Mutants, all and control        26 of 30, 17 of 20   26 of 30, 17 of 20
Lines and branches              99.79%, 99.18%       99.79%, 99.18%
==============================  ===================  ===================

The power and IR drop are estimates on the SRAM abstract. The ECO's
power differs from release 1.3's by 0.005 mW.

Release build
-------------

``make signoff`` ran on a clean checkout of ``956b9ec`` beside the lock,
with eight threads, on a new machine with the same tool versions. It
rebuilt release 1.3 from its frozen RTL and scripts, signed it off,
built the ECO on that layout and signed the ECO off. The two hand-off
netlists have the sha256 prefixes of the record builds (``cfdab96fbef3``
and ``ab88b1ebe1e1``), so both layouts came out as before. The whole
target took 2 hours 30 minutes, of which the three comparisons with
release 1.3 took 21 minutes side by side.

==================================================  =====================================================
Step                                                Result
==================================================  =====================================================
Release 1.3 sign-off (``weaver_dmvr.toml``)         ``SIGNOFF PASS weaver_dmvr: 29 passed``
Release 1.3 own checks                              scan shift, chain trace and four-state runs passed
ECO sign-off (``weaver_dmvr_eco.toml``)             ``SIGNOFF PASS weaver_dmvr-eco: 30 passed``, record
                                                    check included
``make eco-equiv-rtl``                              equivalent (ECO netlist against the patched RTL)
``make eco-scan-sim``                               8 chains, 400 bits each, no mismatch
``make eco-xcheck``                                 passed on the ECO's RTL, synthesized and final netlists
``make eco-equiv`` (comparison with release 1.3)    no answer in all three runs (exit 2), so ``make
                                                    signoff`` ended with an error there
``--release``, release 1.3 configuration            ``SIGNOFF PASS weaver_dmvr: 29 passed`` (36 minutes)
``--release``, ECO configuration                    ``SIGNOFF PASS weaver_dmvr-eco: 30 passed`` (40
                                                    minutes)
==================================================  =====================================================

A whole ``make signoff JOBS=8`` then ran on a clean checkout of
``81491f9`` (``2ae3f25`` with documents only) beside the lock of that
time, in 97 minutes, with the comparison in its final form.

==================================================  =====================================================
Step                                                Result
==================================================  =====================================================
Release 1.3 sign-off (``weaver_dmvr.toml``)         ``SIGNOFF PASS weaver_dmvr: 29 passed``, setup
                                                    +25.96 ps, hold +11.09 ps, 80.078 mW, 66,246
                                                    synthesized and 75,196 placed cells
ECO sign-off (``weaver_dmvr_eco.toml``)             ``SIGNOFF PASS weaver_dmvr-eco: 30 passed``, setup
                                                    +25.94 ps, hold +9.19 ps, 80.083 mW, 66,450 and
                                                    75,237 cells, 606 added, 565 removed, none moved
                                                    or resized, 1,380 nets rerouted
``make eco-equiv-test``                             the stuck freeze bit found at step 49
``make eco-equiv`` (comparison with release 1.3)    all three runs proved, ``cfg_addr[4]`` by the second
                                                    proof
``--release``, both configurations                  ``SIGNOFF PASS``
==================================================  =====================================================

``make eco-power-runs`` then took the power of each shape workload and
of the idle window on the same ECO layout, each in a run of its own
(estimates on the SRAM abstract). The idle run also judged its 45 mW
goal with the ECO's other goals (``goals 19 of 19 items passed``).

============  ===========  ====================  ========================
Workload      Power, mW    Standard cells, mW    Release 1.3, mW
============  ===========  ====================  ========================
16x16         80.083       26.099                80.1
16x8          75.778       24.279                75.8
8x16          75.253       23.640                75.2
8x8           71.525       22.001                71.5
idle window   39.403       6.371                 39.402
============  ===========  ====================  ========================

An earlier build of ``b43cead`` on the previous machine gave the same
verdicts, but its ECO ``--release`` run was cut off when that machine
stopped. ``make ci`` passed on a clean checkout of ``742eb84`` in 42
minutes with four threads, beside the sign-off runs.

The comparison with release 1.3 in this build is the form before the
register port lemma. With the lemma and a second proof, ``make
eco-equiv`` at ``2ae3f25`` proved all three runs on the same build, and
``make eco-equiv-test`` found the stuck freeze bit (`release_1_4_checks
<release_1_4_checks.rst>`_).

What failed on the way
----------------------

* The first hand-off views stopped on 14 open nets in extraction. A repair
  round had swapped pins and taken the wires off the nets it changed,
  which the stage's comparison of cell masters and places did not see, so
  those nets were never routed again. The stage now routes every net of
  two pins or more that has no wire, and fails if any is left.
* The first ``[frozen]`` run stopped in the sign-off's netlist reader,
  because the new port buffer and its output net had the same name. The
  net is now named apart (``feco_net_cfg_wdata_2``).
* The first whole sign-off failed parasitics on five nets, all on the pins
  of the new ``u_cfg_bridge.hold_wdata[2]``. The stage had created that
  flop under its netlist name with plain brackets, while the database
  keeps the base's bus brackets escaped, so the DEF wrote
  ``hold_wdata[2]`` unescaped and the sign-off's reader took it for a bus
  bit and lost its connections. The stage now escapes the brackets of a
  new flop's name (``hold_wdata\[2\]`` in the DEF), and parasitics and
  the frozen check pass on the same layout otherwise.
* Repair rounds 2 and 3 changed 14 and 7 nets for no gain (+24.76 to
  +24.77 ps), since the aim of 25 ps is not reached on start paths that
  repair may not touch.

Not done
--------

* The comparison of the final netlists with release 1.3 with freeze held
  at 0 is in `release_1_4_checks <release_1_4_checks.rst>`_.
* Power was taken on the 16x16 workload only, not on the other three
  shapes or the idle window.
* ``freeze`` was placed about 14 um east of the other ``u_cfg_regs``
  registers, where the mean of its cone put it. Timing closed there, and it
  was not moved.
* The hold loss at ``u_cfg_regs.sticky_error`` stands (+9.18 ps at FF in
  the hand-off report).
