Release 1.4 checks against release 1.3
======================================

Release 1.4 adds the freeze bit (CONTROL bit 2), which holds the four event
counters, and reads ID revision 3 (0x574D0003). It is a functional ECO on
the routed release 1.3 database, so the new flops are
``u_cfg_regs.freeze`` on the core clock and ``u_cfg_bridge.hold_wdata[2]``
on ``cfg_clk``, and the cones of the counters and of read data bits 0 and
2 are replaced. The checks below compare the ECO's netlists with those of
release 1.3 and run the scan and four-state checks on the ECO. They were
run on 2026-12-21 on these netlists:

=================================================  ============  =============================================
Netlist                                            sha256        Made by
=================================================  ============  =============================================
``build/weaver_dmvr/synth.v``                      2f218d157cc6  release 1.3 synthesis
``build/weaver_dmvr/views/weaver_dmvr.v``          cfdab96fbef3  release 1.3 hand-off views, no fill
``build/eco/synth.v``                              671fb6d4ffb3  synthesis of the patched RTL
``build/eco/views/weaver_dmvr.v``                  3643e757ee6d  ECO hand-off views of ``make eco-views``
``build/eco/faults/freeze_stuck/synth/synth.v``    16817cfdf788  ``make eco-equiv-test``
=================================================  ============  =============================================

The release 1.3 netlists are those of the release build of ``5103639``,
and the ECO netlists those of the ECO build of ``f38face``, each copied
into ``build/``.

Checks
------

=====================  ==============================================================================
Target                 What it runs
=====================  ==============================================================================
``eco-equiv``          the ECO hand-off netlist against the release 1.3 hand-off netlist from reset,
                       in three runs (``scripts/eco_equiv_abc.sh``, see below)
``eco-equiv-test``     the same comparison of the release 1.3 hand-off netlist with a copy of the
                       ECO hand-off netlist whose freeze flop reads 1
                       (``scripts/eco_stuck_netlist.py``), which must end in a counterexample
``eco-equiv-checker``  the first form of both, in the equivalence checker (``tools/eco_equiv.sh``),
                       its test on a synthesized copy of the ECO RTL whose freeze bit is stuck at 1
                       (``eco/faults/freeze_stuck.patch``)
``eco-scan-sim``       the chain trace and the shift simulation on the ECO hand-off netlist
``eco-xcheck``         the gated four-state bench, patched by ``eco/xcheck.patch``, on the ECO RTL,
                       synthesized netlist and hand-off netlist
``eco-cone-count``     the cells of the changed registers' fan-in cones in ``build/eco/synth.v``
=====================  ==============================================================================

Equivalence with release 1.3
----------------------------

Both netlists are read with the RVT and LVT SS libraries and the SRAM
view, the taps are left out, and ``scan_out`` becomes an inner wire on
both sides. The job holds both reset pins low for 12 ticks from the start,
which covers the two-stage synchronizers and the registered unit resets.
The checker's reset listing gives every register as set after them, except
the request fields of the register port and the SRAM wrappers' address,
data and read data registers, which have no reset. The job holds
``scan_en``, ``test_mode`` and ``cfg_wdata[2]`` at 0, so the freeze bit
stays 0 and the ECO must behave as release 1.3. ID sits at address 0 and
its bit 0 differs by design, so each run also holds one of
``cfg_addr[2]``, ``[3]`` and ``[4]`` at 1. Together the three runs read
every other register. The checker may pick the values of the registers
without a reset once the reset is over, as its first verdict suggested.

None of the runs passed. Every one ended in exit 2 (no answer) after its
search for a relation between the registers ran out of time, with the
data pin of ``u_cfg_regs.acc_rdata[0]`` as the one point that differs
and 133 points (135 in the hand-off netlists) resting on the two new
registers. ``make eco-equiv`` took 49 minutes for the three runs,
reported exit 2 for each address bit and ended::

  make: *** [tools/eco_checks.mk:25: eco-equiv] Error 1

==========================  ================  ==========================  ======  =========
Candidate                   Address bit at 1  Registers without a reset   Exit    Wall time
==========================  ================  ==========================  ======  =========
ECO synthesized netlist     ``cfg_addr[2]``   as at power-up              2       11 min
ECO synthesized netlist     ``cfg_addr[2]``   picked after the reset      2       11 min
ECO synthesized netlist     ``cfg_addr[2]``   must never show             1       1 min
ECO hand-off netlist        ``cfg_addr[2]``   picked after the reset      2       16 min
ECO hand-off netlist        ``cfg_addr[3]``   picked after the reset      2       16 min
ECO hand-off netlist        ``cfg_addr[4]``   picked after the reset      2       17 min
ECO hand-off netlist        ``cfg_addr[2]``   picked after the reset,     2       41 min
                                              search share 1,800 s
==========================  ================  ==========================  ======  =========

The synthesized runs compared against ``build/weaver_dmvr/synth.v``, the
hand-off runs against the release 1.3 hand-off netlist. The checker's own
lines are kept in ``tools/eco_equiv_runs.rst``.

The point that stays open is an ID read. In the state that the search
could not rule out, every ``hold_addr`` flop's inverted output is 1 and
that of ``acc_valid`` is 0, which is an access pulse at address 0. That
state is not reachable from the reset. The request fields have no reset
and load from the port at each launch, and a launch always comes before
the request level that leads to an access, so with ``cfg_addr[2]`` held
at 1 every access reads an address with bit 2 set. Proving it needs an
invariant that ties the fields to the handshake. The search pairs
registers and finds constants, and found no such relation. Where the
registers without a reset must never show, the run ends at once in a
difference, because the SRAM wrappers' registers do show their power-up
values.

The release 1.3 synthesized netlist compared with itself by the same job
passes at once (exit 0), so the job and its inputs are read as intended.

Open-tool comparison
--------------------

The equivalence checker gave no answer on this step in any run (above), so
Yosys and ABC stand in for it, as the project allows for a step that its
own tools were seen to fail at. ``scripts/eco_equiv_miter.py`` builds a
sequential miter of two netlists in Yosys and writes it as AIGER, and
``scripts/eco_equiv_abc.sh`` runs a bounded search (90 steps or 15
minutes), then signal correspondence and PDR on it in ABC. Exit 0 is a proof, 1 a counterexample that replays on the full miter
and 2 no answer. ``make eco-equiv`` runs the three address bits side by
side and ``make eco-equiv-test`` the stuck freeze bit, and the checker's
own jobs stay as ``eco-equiv-checker`` and ``eco-equiv-checker-test``.

The miter is built this way:

* The cells come from the RVT and LVT SS Liberty files. The Liberty
  reader cannot build the integrated clock gates from their state table,
  so ``scripts/eco_equiv_icg.v`` models each one as a flop that takes
  ``ENA | SE`` at the rising edge of ``CLK``, with ``GCLK = CLK & enable``.
  That gives the same ``GCLK`` as the cell's latch for every clock. Taps
  are deleted, and the second, unused register that the reader builds for
  the complement of each flop is dropped.
* The eight SRAM macros are cut. Their outputs become inputs that both
  netlists share and their inputs become compared outputs, paired by
  instance and pin. ``scan_out`` is taken off both sides, and the other
  72 outputs (1,302 bits with the macro pins) are compared.
* Both clocks are free inputs of a global step (``clk2fflogic``), so
  every interleaving of ``core_clk`` and ``cfg_clk`` edges is covered.
* ``scripts/eco_equiv_harness.v`` holds both reset pins low for 12 cycles,
  in which both clocks run together, holds ``scan_en``, ``test_mode`` and
  ``cfg_wdata[2]`` at 0 and one of ``cfg_addr[2]``, ``[3]`` or ``[4]`` at
  1. Every other input is free and shared, the resets and clocks included
  once the reset is over.
* Every register and clock gate starts from an input named after its
  instance, which the two netlists share where both hold it (12,653 in
  the synthesized pair). The two new flops start free.
* While the reset is held, each register of the candidate that the golden
  netlist also holds follows the golden register, and from the end of the
  reset on it runs on its own. The outputs are compared from the step
  after the reset. Registers with a reset are equal at that point anyway.
  For those without one (the request fields and the SRAM wrappers'
  registers) this gives the shared value after the reset that review row
  E4 of the design plan asks for. Two earlier forms coupled the registers
  only at power-up, or copied them once at the end of the reset. We took
  the first to fail because the two synthesized netlists drift apart
  during the reset (each was optimized for reachable states only), but the
  latest form fares no better, so that reading is not confirmed.

Runs
~~~~

All runs used one core each, on the copies of the netlists in
``build/e4/netlists/`` (sha256 as in the table above, except the ECO
hand-off netlist, now ``ab88b1ebe1e1`` after ``e7899bb``). Building a
miter takes about 4.5 minutes and 3.3 GB in Yosys. The AIGER has 48,941
latches and about 635,000 AND nodes.

No run has reached a verdict. Every run below compared with the release
1.3 netlist of the same kind, with ``cfg_addr[2]`` held at 1, on one core.
The stuck freeze bit was compared with the release 1.3 synthesized
netlist, not with the hand-off netlist that ``eco-equiv-test`` uses.
"Registers" gives the latches of the AIGER before and after ABC's signal
correspondence (``&scorr``, with ``-F 2 -C 1000`` in the last three
rows). On the self-comparison of the release 1.3 synthesized netlist with
the first miter, that step kept 13,067 of 48,940, about one copy of each
register, as it should.

========================  ==========================  ================  =================================
Candidate                 Miter                       Registers         End
========================  ==========================  ================  =================================
ECO synthesized           power-up coupling only,     48,944 to 48,643  ``dprove`` gave no answer in
                          clocks free in the reset    (52 s)            about 18 min and was stopped
ECO synthesized           registers copied at the     48,941 to 48,549  39,239 equivalences failed the
                          end of the reset,           (``-G 25``)       bounded check after the prefix,
                          ``&scorr -G 25``                              PDR on 48,548 registers stopped
                                                                        without an answer
Stuck freeze bit          the same                    48,939 to 48,421  the same
ECO synthesized           registers follow the        48,941 to 48,810  PDR stopped without an answer
                          golden ones in the reset
ECO hand-off              the same                    50,703 to 48,809  PDR stopped without an answer
                                                      (44 s)
Stuck freeze bit          the same, bounded search    \-                no difference up to step 43 in
                          (``bmc3``) on the full                        419 s, each step taking about
                          miter                                         1.4 times the one before
ECO hand-off              the same, two-step          50,703 to 11,538  PDR at frame 28 after 568 s,
                          induction                   (about 60 s)      stopped
ECO synthesized           the same                    48,941 to 48,795  PDR at frame 11 after 461 s,
                                                                        stopped
Stuck freeze bit          the same                    48,939 to 48,780  PDR at frame 14 after 474 s,
                                                                        stopped
========================  ==========================  ================  =================================

With one-step induction, signal correspondence kept very few of the
register pairs, even between the two hand-off netlists, which are equal
but for the ECO's cones. Two-step induction with a larger conflict limit
(``&scorr -F 2 -C 1000``) brings the hand-off pair down to about one copy
of each register, and that is the setting that ``scripts/eco_equiv_abc.sh``
now uses. What is left still holds 11,538 registers (we take it that the
register file's read data depends on most of the design), and PDR had not
finished on it. The independently synthesized pairs do not correspond
even with two steps, so PDR gets the whole design and makes no progress.
The first counterexample that the stuck freeze bit can give needs a
CONTROL read through both synchronizers, about step 48 by our count of
the handshake, and the bounded search was still short of it. So
``make eco-equiv`` and ``make eco-equiv-test`` were not run to the end,
and neither check has passed or been seen to fail on the stuck bit.

A next step would be a stuck-freeze netlist made as a functional ECO of
the release 1.3 hand-off netlist, like the real ECO, so that its miter
reduces as the hand-off pair does. We have not tried it.

What the stand-in leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock model has no delays, glitches or crossings. A flop samples its
  data in the step before its clock rises, and metastability is not
  modelled.
* The clock gates are modelled by hand from the Liberty state table, not
  from the kit's own models.
* The power-up values of the two new flops are free, and those of every
  other register are shared. During the reset both clocks run together,
  so no other interleaving of the reset is covered.
* The candidate's registers follow the golden ones until the reset ends.
  A register without a reset that the two netlists fill differently during
  the reset is therefore not compared at that point.
* The SRAM macros are cut, so their contents are not compared, only their
  pins.
* Each run holds one of ``cfg_addr[2]``, ``[3]`` and ``[4]`` at 1, so no
  run reads an address whose bits 4 to 2 are all 0 other than ``ID``
  (0x0001 to 0x0003, 0x0020, 0x8000 and the like), although the ECO
  replaced read data bits 0 and 2. Such addresses read 0 in both RTLs,
  but the proofs do not show it of the netlists.

The stuck freeze bit
--------------------

``make eco-equiv-test`` applies ``eco/faults/freeze_stuck.patch`` after
``eco/rtl.patch`` to a copy of the sources. The freeze bit then resets to
1 and every CONTROL write sets it, so the counters never count and CONTROL
bit 2 reads 1. The copy is synthesized with the base's script (66,532
cells, 12,587 registers, with ``hold_wdata[2]`` unread and removed again)
and compared with the release 1.3 hand-off netlist with ``cfg_addr[2]``
held at 1. The run must end in exit 1, a difference. It ended in exit 2
after 16 minutes, at the same ID read. The target reported exit 2 where
1 is expected, and failed::

  make: *** [tools/eco_checks.mk:52: eco-equiv-test] Error 1

The comparison has therefore not yet been seen to tell the stuck bit from
a correct ECO. A CONTROL read after the reset would show the difference
on ``cfg_rdata[2]`` within about 20 ticks, but the search stops at the
open ID read before it looks for a trace.

Register port lemma
-------------------

The earlier runs stopped where induction needs a relation between the
request fields, which have no reset, and the handshake that qualifies
them. We now state that relation as a lemma and prove it first. After the
reset, either the register port is idle, or ``hold_addr`` holds the
address bit of the run at 1 and ``hold_wdata[2]`` holds 0. Idle means
that ``cfg_state``, ``request``, ``cfg_ack``, both synchronizers,
``served``, ``acc_valid``, ``capture``, ``captured``, ``core_ack`` and
``u_cfg_regs.control_write`` are all at rest. A launch loads the fields
from the held port values as it leaves the idle state, and the fields
change at no other time, so the lemma holds from the reset on.

``scripts/eco_equiv_miter.py`` writes the lemma as a second miter
output, ``lemma_broken``, beside ``difference``. It reads the golden
netlist's register port flops and the candidate's ``hold_wdata[2]``. The
modelled state of each scan flop is the complement of its value, and the
second synchronizer stage holds the level itself, since it takes the first
stage's inverted output. The script stops if any of these flops is not a
scan flop. ``scripts/eco_equiv_abc.sh`` then runs four steps:

#. PDR proves the lemma on its own cone (``&cone``). Without a proof the
   run ends in exit 2.
#. Two-step signal correspondence reduces the miter as before, and a
   bounded search on the reduced miter (120 steps or 900 s) looks for a
   difference. A counterexample counts only once it replays on the full
   miter (exit 1).
#. Signal correspondence runs again with the lemma as a constraint
   (``constr``, ``scorr -c``).
#. The constraint is folded into the property and PDR proves what is
   left (exit 0) within 1,200 s.
#. Where PDR gives no answer, ABC's sequential equivalence script
   (``dprove``, without interpolation) simplifies the folded miter by
   fraiging, retiming and induction and then runs PDR on the rest, for up
   to 1,800 s.

A first form of the lemma left out ``control_write``. It was proved just
as quickly, but PDR on the main property, on the reduced and on the
constrained miter, had not finished after 15 to 20 minutes when it was
stopped. We take the reason to be that ``control_write`` at 1 with the
port idle is a state that induction cannot rule out, and in it the freeze
bit loads the free ``hold_wdata[2]``. Before that, the second synchronizer stages were read
with the wrong sense and the lemma failed at the first compared step
(step 25), which showed that the check of the lemma can fail.

Runs on the hand-off netlists of the release build of ``956b9ec``
(``cfdab96fbef3`` and ``ab88b1ebe1e1``), one core each. "Search" is the
bounded search on the reduced miter, "proof" the constrained
correspondence with PDR, and with ``dprove`` where PDR gave no answer.
The runs of ``make eco-equiv`` ran side by side, beside other runs.

=====================  ===========  =====  ==========================  ====================  =====
Run                    Address bit  Lemma  Search                      Proof                 Exit
=====================  ===========  =====  ==========================  ====================  =====
by hand, ``8b0ef27``   2            11 s   no difference, 67 steps     1,252 s (PDR 540 s)   0
``make eco-equiv``,    2            9 s    no difference, 66 steps     1,300 s (PDR 549 s)   0
``efe327b``
\                      3            10 s   no difference, 67 steps     1,443 s (PDR 697 s)   0
\                      4            10 s   no difference, 63 steps     PDR stopped at        2
                                                                       1,200 s, frame 50
``dprove`` by hand     4            \-     \-                          383 s on the folded   0
                                                                       miter of that run
``make eco-equiv``,    2            9 s    no difference               1,227 s (PDR 546 s)   0
``2ae3f25``
\                      3            11 s   no difference               1,359 s (PDR 693 s)   0
\                      4            8 s    no difference               PDR stopped at        0
                                                                       1,200 s, ``dprove``
                                                                       382 s
``eco-equiv-test``,    2            13 s   difference at step 49,      \-                    1
stuck freeze netlist                       replays on the full miter
=====================  ===========  =====  ==========================  ====================  =====

``make eco-equiv`` at ``2ae3f25`` ended::

  cfg_addr[4] held at 1: exit 0
  lemma proved in 8 s
  eco_equiv_abc: proved in 382 s by the second proof (exit 0)
  eco-equiv: PASS, the ECO netlist equals release 1.3 from reset with each of cfg_addr[2], [3] and [4] at 1

For ``cfg_addr[4]``, ``dprove`` brought the folded miter from 8,872 to
4,928 registers by retiming and induction, and PDR then proved it with
an invariant of 1,527 clauses. With interpolation left in, it took 1,100 s,
of which 700 s went to interpolation without an answer.

Signal correspondence keeps 11,540 registers of the miter's 50,703, and
the constrained pass brings them down to 8,871.

The stuck freeze bit, as a netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-equiv-test`` now compares release 1.3 with a copy of the ECO
hand-off netlist in which ``scripts/eco_stuck_netlist.py`` leaves the
freeze flop's output open and ties its net low, so freeze reads 1 for ever.
Being a copy of the ECO netlist, it reduces as the real pair does, and
the bounded search finds the difference at step 49, a CONTROL read with
bit 2 at 1::

  eco_stuck_netlist: \u_cfg_regs.freeze$_DFFE_PP_ QN open, net \feco_u_cfg_regs._0130_ tied low
  lemma proved in 13 s
  Output 1 of miter "miter" was asserted in frame 49. Time =     3.06 sec
  And  AIG: The cex is correct.
  eco_equiv_abc: counterexample on the full miter after 53 s (exit 1)
  eco-equiv-test: PASS, the stuck freeze bit gives a counterexample against release 1.3

The synthesized copy with the RTL fault (``eco/faults/freeze_stuck.patch``)
stays with the checker's job (``make eco-equiv-checker-test``), where it
gave no answer. It was not rerun in the stand-in, whose reduction
depends on the two netlists sharing most of their gates.

Four-state checks
-----------------

The release 1.3 gated bench counts 19 register request field bits at gate
level and reads ID revision 2. The release 1.4 netlists keep
``hold_wdata[2]``, so ``eco/xcheck.patch`` makes that 20 bits and revision
3. ``make eco-xcheck`` passed on all three forms of the ECO:

==========================  ==================  ========================  ====================
Form                        Request field bits  Other flops (unknown      Result
                                                after reset)
==========================  ==================  ========================  ====================
ECO RTL                     49                  \-                        ``XCHECK PASS``
ECO synthesized netlist     20                  11,011 (542)              ``XCHECK PASS``
ECO hand-off netlist        20                  11,011 (542)              ``XCHECK PASS``
==========================  ==================  ========================  ====================

Each run matched 192 pred and 3 mv beats after the reset. The patched
bench fails on the release 1.3 synthesized netlist, as it must::

  XCHECK FAIL at 0.100 ns: 19 bits found in group register request fields, expected 20
  XCHECK FAIL at 376.370 ns: register 0000 reads 574d0002, expected 574d0003

Scan
----

``make eco-scan-sim`` traced every chain of the ECO hand-off netlist and
shifted 400 bits through each with no mismatch. All 12,588 flops are on a
chain, and no chain ends on a synchronizer's first stage.

=====  ======  ========  ========  ==================================================
Chain  Length  Polarity  Clock     Last flop
=====  ======  ========  ========  ==================================================
0      1789    inverted  core_clk  ``u_cfg_bridge.core_rdata[24]``
1      1790    plain     core_clk  ``u_cfg_bridge.core_rdata[10]``
2      1790    plain     core_clk  ``u_cfg_bridge.core_rdata[1]``
3      1791    inverted  core_clk  ``u_core_reset.u_sync.u_stage2``
4      1789    inverted  core_clk  ``u_interp0.g_lane[0].u_lane.history[4][15]``
5      1789    inverted  core_clk  ``u_interp0.g_lane[1].u_lane.history[6][0]``
6      1789    inverted  core_clk  ``u_interp0.g_lane[1].u_lane.v_product3[1]``
7      61      inverted  cfg_clk   ``u_cfg_bridge.cfg_rdata[4]``
=====  ======  ========  ========  ==================================================

The configuration chain has 61 flops against 60 in release 1.3, since
``hold_wdata[2]`` joins it.

Cone count and the ECO's goals
------------------------------

``scripts/eco_cone_count.py`` walks back from the D pin of each changed
register through combinational cells and stops at register outputs,
ports, constants, clock gate outputs and SRAM outputs. The changed
registers are the two new flops, the 4 x 33 counter registers and read
data bits 0 and 2, 136 in all. In ``build/eco/synth.v`` their cones hold
601 cells, counted once each:

======================================  =====
Register group                          Cells
======================================  =====
``u_cfg_bridge.hold_wdata[2]``          7
``u_cfg_regs.acc_rdata[0]``, ``[2]``    42
``u_cfg_regs.freeze``                   6
``u_cfg_regs.g_counter[*].high``        264
``u_cfg_regs.g_counter[*].low``         279
``u_cfg_regs.g_counter[*].low_ones``    44
Union                                   601
======================================  =====

The groups share cells, so the union is less than their sum. The ECO
stage's own cone report (``build/eco/cones.rpt``) counts the same 601
cells. On the release 1.3 netlist, which lacks the new flops, the script
stops with ``no register matches u_cfg_regs.freeze``.

The release 1.4 sign-off configuration sets these goals before the first
ECO sign-off run:

==================================  ========  =====
Figure                              Min       Max
==================================  ========  =====
``cells_moved``                     \-        0
``cells_added``                     \-        1,202
``power_mw``                        \-        90
``bench_cycles_per_subblock``       310       310
``bench_cycles_per_subblock_16x8``  198.8     198.8
``bench_cycles_per_subblock_8x16``  170       170
``bench_cycles_per_cu_8x8``         81        81
==================================  ========  =====

``signoff run signoff/weaver_dmvr_eco.toml --only lock,design,bench``,
the ECO part of ``make ci``, passed on ``3e944d3`` in 146 s at ``-j 3``
(lock 2 of 2, design 14 of 14, bench 16 of 16), with the release 1.3
throughput::

  figures: bench_cycles_per_subblock=310 bench_cycles_per_subblock_16x8=198.8 bench_cycles_per_subblock_8x16=170 bench_cycles_per_cu_8x8=81

Open
----

* The proofs come from the open-tool stand-in, not from the equivalence
  checker, which gave no answer on this comparison. The stand-in's model
  has no delays, glitches or crossings (see "What the stand-in leaves
  out"), and its lemma is written by hand for the register port's flops.
  If those flops change, the script stops rather than proving a wrong
  lemma, since it checks their cells, and a wrong lemma fails its own
  proof.
* The ``cfg_addr[4]`` run needs the second proof, and PDR alone spends
  its 1,200 s first, so ``make eco-equiv`` takes about 55 minutes.
* ``make eco-equiv-test`` passes on the netlist copy with the freeze flop
  reading 1. The synthesized copy with the RTL fault has not been seen to
  fail in the stand-in, and gave no answer in the checker.
* No run compares the read data of an address whose bits 4 to 2 are all
  0 other than ``ID`` (see "What the stand-in leaves out"). The script
  must be made to cover every address but ``ID``'s before it is used for
  another change.
* ``make signoff`` at ``956b9ec`` ran the comparison in its earlier form.
  A whole ``make signoff`` on a clean checkout of ``81491f9`` (``2ae3f25``
  and documents) later passed with the final form (see the release build
  in `release_1_4_eco <release_1_4_eco.rst>`_).
