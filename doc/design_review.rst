Design review
=============

The plan was reviewed against the requirements before design work. Each
row is a fault shown by a concrete case, with its fix, which is now part
of the `specification <specification.rst>`_, and the testbench run
(``+test=NAME``) or sign-off run that covers it. R1 to R13 come from the
plan review and the L rows from cases settled afterwards. S1 to S4 come
from the review of the release 1.1 plan, which adds the CUs with a side
of 8, and T1 to T4 from the review of the release 1.2 plan, the 1.2 GHz
speed grade. Every covering run of the R, L and S rows passed in the release 1.1 run of
commit ``3ea73cb``: the testbench runs on the RTL and on both
netlists in the whole sign-off (the ten runs of release 1.0 and the ten
of release 1.1), the same runs at LANES = 3 (``make bench-lanes3`` in
CI), the four-state reset check, the early and the whole sign-off of the
layout (taps, IR drop 1.86% at the window banks' supply pins) and the
synthesis counts in ``runs/``. The R and L rows also passed in the
release 1.0 run of commit ``dcba245``. The covering runs of the T rows,
and again those of every other row, passed in the release 1.2 run of
commit ``e6e1a9f`` (``make signoff`` and ``--release`` on a clean
checkout, with the same testbench byte for byte), and the runs that
show T3 and T4 are in ``runs/release_1_2.rst``.

P1 to P4 come from the review of the release 1.3 plan, which adds clock
gates on the macro ports and on register groups to lower the power at
the same grade. Their covering runs are those of the release 1.3 build
(commit ``5103639``). P1 also lists a case that the locked testbench
does not reach.

E1 to E5 come from the review of the release 1.4 plan, which adds the
counter freeze as an ECO on the release 1.3 layout. Their covering runs
are those of the ECO build on the release 1.3 base. The ECO's record
sign-off passed (equivalence, structure, crossings and the layout
comparison with 565 removed cells and the two new flops as its only
exceptions), the patched four-state bench passed on the ECO's RTL and
both netlists and failed on the release 1.3 netlist, and the chain trace
and shift simulation passed on the ECO netlist with chains 1 and 7
changed (`release_1_4_eco <../runs/release_1_4_eco.rst>`_ and
`release_1_4_checks <../runs/release_1_4_checks.rst>`_). The three
proofs of E4 gave no answer until a lemma on the register port, proved
first, was given to the comparison as a constraint. All three now pass,
and the comparison finds the difference in a copy of the ECO netlist
whose freeze bit reads 1.

A1 to A5 come from the review of the release 1.5 plan, an area-recovered
base at an outline 11% smaller, with release 1.4's function in the RTL,
spare cells and a metal-programmable revision. Their covering runs are
those of the release 1.5 build (`release_1_5 <../runs/release_1_5.rst>`_).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Merge vector x of 8/16 on both lists and best offset (+1, 0). List 0
       moves to 24/16, so output column 15 takes a tap from window column
       25, and list 1 moves to -8/16, so column 0 takes one from column 1.
       The standard pads beyond the merge vector's 23x23 block instead.
     - high
     - Every interpolation and border read is clamped to window rows and
       columns 2 to 24.
     - ``+test=border`` with outer rings that differ from the padding,
       offsets of 1 and 2 and phases reaching past column 19
   * - R2
     - A DMVR subblock with BDOF on and a minimum SAD between the early exit
       threshold and 2 x 16 x 16. The standard gives the plain average, the
       plan applied BDOF from the command alone.
     - high
     - The refinement writes a BDOF enable for each subblock into its
       prediction slot.
     - ``+test=sadband``
   * - R3
     - A merge candidate with half-sample filter index 1 and refined phase 8.
       An impulse of 1023 on tap 2 gives 2301 with the alternative filter
       and -2814 with the regular one, which the plan always used.
     - high
     - A command bit carries the index, and each lane has the extra phase 8
       coefficient row.
     - ``+test=hpel``
   * - R4
     - Refined phase 12 on x. The standard takes border column -1 at the
       integer position plus (phase >> 3), one sample right of the
       truncated position the plan captured, so the gradient at column 0
       differs.
     - medium
     - Border samples are taken at the rounded position, which stays inside
       the reads of the first and last strips.
     - ``+test=border`` with phases 8 to 15 on each axis
   * - R5
     - A checker pattern at phase 8 on both axes gives an intermediate of
       33,247. It wraps in a signed 16-bit word, and the average gives 0
       instead of 1023.
     - medium
     - Each intermediate is stored less 8192 and restored when it is read.
     - ``+test=extremes`` with both ends of the intermediate range
   * - R6
     - At LANES = 2 both lanes finish a column word on rows 3, 7, 11 and 15
       of every strip, so two writes meet at one write port.
     - low
     - Each lane after the first has a holding register, and the writes are
       staggered.
     - assertion of one prediction buffer write a cycle, in every
       testbench run at LANES = 2 (sign-off) and LANES = 3
       (``make bench-lanes3``)
   * - R7
     - A 4 ns core reset while a read acknowledge is in the synchronizer.
       The reset cleared the core's acknowledge and data, the requester saw
       data 0, the core served the still-visible request again, and the
       port stayed one acknowledge behind.
     - high
     - The core side's acknowledge and read data follow the synchronized
       request level and are not cleared by the core reset.
     - ``+test=core_reset`` with pulses at each phase of a read and a write,
       then back-to-back accesses
   * - R8
     - A core reset after 70 of 135 words of a window. The cache resumed at
       word 70, the writer counted it as word 0, and every later window and
       command stayed misaligned.
     - high
     - The core reset is shared with the cache and reconstruction, so
       streams restart at a command boundary. Bit 63 flags the first word
       of a window, and the writer recovers from a flag that disagrees
       with its count.
     - ``+test=core_reset`` with the stream models reset alongside,
       ``+test=misframe``
   * - R9
     - An idle block with the busy counter at 123456 and a 10-cycle core
       reset. The register unit's clock gate stayed closed, so the first
       read after the reset returned 123456.
     - medium
     - Each clock gate's enable includes its unit's reset.
     - ``+test=core_reset`` with a reset while idle and a read in the first
       cycle after it, and the four-state reset simulation
   * - R10
     - Sign-off adds the 4 mW of each SRAM to its Liberty power, which
       charges 1.345 pJ on every edge of both clock pins (about 5.4 mW at
       1 GHz). At about 9.5 mW a macro, a grid sized for 4 mW drops about
       4.8% over the macro row by hand estimate.
     - medium
     - The grid over the macro row is sized for about 10 mW a macro.
       Gating the macro clocks per access is allowed.
     - IR drop check of the whole sign-off run, whose worst point of each
       rail lies on a window bank in the macro row (1.86%), recorded in
       ``runs/``
   * - R11
     - Eight separate 6 um pin channels, each 33.6 um tall, leave about 990
       row segments between macros with no tap, on exactly the sites that
       the macro registers want.
     - medium
     - Macros are paired so that their pins face one shared channel, and a
       channel too narrow for a tap row gets a hard placement blockage.
     - tap rule of the early sign-off run on the placed design, and the
       floorplan check in CI
   * - R12
     - The storage fixed by the plan is about 5,800 flops before pipeline
       registers, so about 11,000 flops and 7,400 um2 of cells are
       expected, which is 62% utilization in a 250 x 62.5 um outline.
     - low
     - The first outline is about 265 x 66 um, recomputed from the first
       synthesis and fixed at RTL freeze.
     - cell and flop counts of the first synthesis, recorded in ``runs/``
   * - R13
     - Counting the 12 cycles from the last bilinear pair, the absolute
       difference, the 16-sample sum and the accumulation take about 0.85
       to 1.04 ns at SS, more than the one cycle planned for them.
     - medium
     - Three cycles finish the last five sums, and the minimum of the other
       20 is taken ahead.
     - refinement latency assertion at the top level, in every run
   * - L1
     - A CU with a side below 16 samples (for example 32x8), which DMVR and
       BDOF would otherwise have to handle with smaller subblocks.
     - medium
     - None in release 1.0. The decoder predicts every CU with either side
       below 16 elsewhere, as the specification states. Release 1.1 takes
       these CUs (rows S1 to S4), and only CUs with a side of 4 stay
       outside the block.
     - the command format, whose size codes cannot express such a CU,
       ``+test=random`` over every size code, and in release 1.1
       ``+test=shapes`` over every size from 8x8 to 128x128
   * - L2
     - After a core reset, traffic stops until software rewrites the enable
       bit, although the reset is shared with the cache and reconstruction
       and the streams restart at once.
     - high
     - The enable bit resets to 1. Control writes acknowledged before a
       core reset are lost.
     - ``+test=core_reset``, which restarts traffic without a register
       write
   * - L3
     - A window that ends early, so the next window's flagged first word
       arrives while the writer's count is not 0. Under the plan's rule the
       short window never completed or the next window was lost, and either
       way every later list 0 window met the wrong list 1 window.
     - high
     - An early flag completes the short window with stale words, sets the
       sticky error and starts the next window. Words are dropped only
       when an unflagged word arrives at count 0, until the next flag. Only
       the subblock with the short window is spoiled.
     - ``+test=misframe``, which checks every later subblock
   * - L4
     - A 2-cycle configuration reset asserted 1.1 ns after the third
       ``cfg_clk`` edge of a read, just after the core raised its
       acknowledge, with the requester dropping ``cfg_req`` as the reset
       asserts. The first bridge kept waiting for that acknowledge and
       raised ``cfg_ack`` with no request three edges later, after the pin
       had risen and before its own synchronized reset acted. A request
       raised with the release would have taken it, with the data of the
       dropped read.
     - high
     - The ``cfg_clk`` side drops an access when it samples ``cfg_req``
       low, before it looks at the acknowledge, and forwards a new request
       only after its own reset and with the acknowledge low.
     - ``+test=cfg_reset`` with resets two and one edges before ``cfg_ack``
       and just after ``cfg_req`` falls, and the assertion that
       ``cfg_ack`` rises only while ``cfg_req`` is high and once for each
       request, in every testbench run
   * - S1
     - A refined 16x8 subblock (offset +17, -5, BDOF on) followed by an 8x8
       CU. With no search there is no refinement result, so interpolation
       never starts and the block hangs, or it starts with the held offset
       and BDOF enable and all 64 samples are wrong. The CU also gets no
       vector beat, and a beat pushed beside the queue's room check
       overflows the vector queue while the south ready signals are low.
     - high
     - An 8x8 CU passes through the refinement unit with a forced result
       (offset 0, not refined, BDOF off), which starts its interpolation,
       resets the held offset and pushes its vector beat behind the same
       room check as a searched subblock. The latency bound applies to
       searched subblocks only.
     - ``+test=small_after_refined``, 8x8 CUs back to back after refined
       16x8, 8x16 and 16x16 subblocks with ``mv_ready`` and
       ``pred_ready`` held low for long stretches
   * - S2
     - An 8x16 subblock with BDOF on, in a prediction slot just used by a
       16x16 subblock. The 6x6 window of 4x4 block (1, 0) reads column 8
       from the slot, which is stale, where the standard clamps to column
       7, and the gradient at column 7 takes slot column 8 instead of the
       border column. Every sample of the block is wrong. A 16x8 subblock
       fails the same way at row 7.
     - high
     - The neighbours of column sbW - 1 and row sbH - 1 come from the
       border registers, and the window clamps are 0 to sbW - 1 and 0 to
       sbH - 1.
     - ``+test=slot_reuse``, each narrow shape with BDOF on in a slot just
       used by a 16x16 subblock whose samples differ
   * - S3
     - Under the release 1.0 map (64 words a slot, 4 a column, then the
       quad), a 16x8 subblock uses words 0, 1, 4, 5 and so on up to 61,
       not the first 32 words. Column 5, rows 4 to 7 is word 21 under the
       map and word 11 under a packed layout, so a writer and a reader
       that follow different rules put samples in the wrong columns.
     - medium
     - The release 1.0 address map holds for every shape, and a smaller
       subblock leaves words of its slot unused.
     - ``+test=workload_16x8``, ``+test=workload_8x16``,
       ``+test=workload_8x8`` and ``+test=shapes``, compared sample by
       sample with the model
   * - S4
     - The index y(W/16) + x of release 1.0. For an 8x32 CU W/16 is 0, so
       both 8x16 subblocks get index 0, and reconstruction places them on
       top of each other.
     - medium
     - The index is y(W/sbW) + x with sbW = min(W, 16).
     - tag checks of 8x16 to 8x128 CUs in ``+test=shapes`` and
       ``+test=workload_8x16``
   * - T1
     - Static IR drop at 1.2 GHz. Release 1.1 drops 13.0 mV (1.86%) on
       VSS at a window bank. Each macro's Liberty power is 1.345 pJ on
       every edge of both clocks, so a macro goes from 5.5 to 6.6 mW
       (10.6 mW with the 4 mW allowance) and the block from 99 to about
       113 mW. Every current rises by at least 11%, which puts VSS at 14.5
       to 14.8 mV (2.07 to 2.11%) against 14.0 mV, and VDD near 2.0%. The
       first trial layout at 833 ps gave 2.07% on VSS and 1.98% on VDD,
       both worst on a window bank.
     - high
     - The grid over the macro row is reinforced on both rails: M5 straps
       at a 1.35 um pitch over each macro, which doubles the vias to its
       M4 rails, and two M7 pairs over each macro up to M8. Sized from the
       first trial's drop map, and read with the route margin report for
       the M5 to M7 tracks it takes.
     - The sign-off's IR drop check on the shape workload with the
       highest power, and the route margin report of the same build
   * - T2
     - The worst release 1.1 path, an interpolation coefficient register
       to a horizontal 8-tap partial sum, has 904 ps of data path (248 ps
       SLVT, 312 ps LVT, 344 ps RVT). At 833 ps it must fit about 765 ps.
       LVT first gives 827 ps, so only an all-SLVT cone closes. The BDOF
       path from the lane gradients to a term sum gives 819 ps against
       763 ps with LVT first. Interpolation and BDOF hold about half of
       the cells, so all-SLVT cones there put the SLVT limit at risk.
     - high
     - Product registers in every interpolation lane ahead of the
       horizontal and vertical partial sums, with one copy of the packed
       coefficients per lane, and a partial-sum register between BDOF's
       lane stage and its term register. Setup repair uses LVT first, and
       SLVT only on the cones that LVT repair leaves failing. Vt recovery
       follows the routes.
     - The first trial's per-unit slack table at 833 ps, the Vt shares of
       every stage and of the final netlist, and the throughput runs of
       every shape at LANES = 2 and 3
   * - T3
     - The limits' core period of 1.0 ns is the longest allowed, and
       ``design.json`` kept ``target_ns`` at 1.0, so a build whose SDC
       still said 1000 ps passed every check, goals included.
     - medium
     - ``target_ns`` is 0.833 for ``core_clk`` in ``design.json``, so the
       sign-off's constraint check requires the functional SDC at 833 ps.
     - The sign-off's sdc check, which failed on a copy of the functional
       SDC left at 1000 ps (``target/core_clk: 1 ns (at most 0.833)``)
   * - T4
     - ``+period_ns=0.833`` gives a half period of 416.5 ps, which the
       simulator's 1 ps resolution makes 417 ps. The core period is then
       834 ps, and six of them equal the bench's 5,004 ps ``cfg_clk``
       period, so every ``cfg_clk`` edge lands at the same point of the
       core cycle and the register port's crossings meet one phase only.
       The bench prints the count of phases and still passes.
     - low
     - The bench's core clock is ``period_ns`` 0.832 in ``design.json``,
       within 1% of 833 ps, which drifts the edges by 12 ps a ``cfg_clk``
       cycle.
     - The ``cfg_reset`` run's count of ``core_clk`` tenths that its
       resets meet: 7, 5 and 7 of 10 for its three cases at 832 ps, and
       1 of 10 for each at 833 ps. A case places eight resets, so no
       more than eight tenths can be met (7, 6 and 7 at 1.0 ns)
   * - P1
     - A register group gated on its own load enable keeps its clock
       stopped while ``core_rst_n`` is low and no load comes. After the
       power-up reset its flops stay unknown (the border registers alone
       hold 2,560 flops). A queue whose valid bits are gated on push or
       pop keeps a dropped CU's beat after a core reset in mid-traffic
       with ``pred_ready`` low.
     - high
     - Every new gate's enable is the group's load enable or the unit's
       registered reset, as for the unit gates, and the clock gate table
       of the microarchitecture states it for each gate.
     - The four-state check after reset on the RTL, the synthesized and
       the final netlist, with the release 1.3 gate rules
       (``tb/xcheck/gated_xcheck_tb.sv``; ``make xcheck-test`` shows it
       failing on a border gate without its reset term), and
       ``+test=core_reset``. The release 1.1 four-state bench, which
       counts eight gates and failed by design, was removed in release
       1.4. The pred queue stays ungated, so its valid bits take every
       reset. Not covered: no run
       of the locked testbench resets the core while pred beats wait in
       the output queue with ``pred_ready`` low. Its mid-traffic resets
       are placed by window position (``core_reset`` and
       ``narrow_reset``) and once while vector beats wait with
       ``mv_ready`` held low, and ``pred_ready`` then follows the random
       stall draw, so whether the queue holds beats at the reset is left
       to chance and never checked.
   * - P2
     - The gates are ``clock_gate`` instances in the RTL, so both
       equivalence checks compare the netlist with the gated RTL. A gate
       driven by the registered copy of its load enable, one cycle late,
       or one without the reset term passes both.
     - medium
     - Each new gate carries an RTL assertion that, while the gate is
       closed, the group's ungated next value equals its present value.
     - The gate assertions in every testbench run and in the four-state
       run, each seen to fire on a gate whose enable is a cycle late
       (``make late-gate-test``: all 12 gate classes caught in the
       workload run). The assertions stay on through the reset, so a gate
       without its reset term fires them too (``make xcheck-test``)
   * - P3
     - Gating the output register on ``!pred_valid || pred_ready``, or
       the vector beat on ``mv_ready``, puts a south ready input on an
       ICG enable. The port's share is 833 - 450 - 30 = 353 ps. The ICG
       enable setup is about 71 ps against 17 ps for a flop, and the
       gate's clock pin is one gate delay (61 to 98 ps) ahead of the
       registers, so the cone loses 115 to 150 ps. Release 1.2 leaves
       30.7 ps on these inputs at SS in its hand-off timing.
     - medium
     - No port input reaches a gate enable. Queue storage is gated on its
       registered push, and registers loaded on a pop stay ungated or
       are gated on a registered superset of the pop.
     - The port slack of ``pred_ready`` and ``mv_ready`` at SS in the
       sign-off timing. In release 1.3 the block's worst setup path is
       ``pred_ready`` to ``u_out.queue_valid[0]`` (+26.0 ps at SS), which
       ends on a flop and reaches no gate enable
   * - P4
     - The power target was tied to the 16x16 workload, but sign-off
       runs the workload with the highest power. With the port gates the
       8x16 workload's macros draw about 22.5 mW against 19.4 mW for
       16x16 (plan estimate), so a goal on ``power_mw`` would judge the
       16x16 target on the 8x16 figure, and 16x16 would never be
       measured in sign-off.
     - low
     - The target is at most 90 mW on each of the four shape workloads.
       Sign-off runs the highest, with the goal on its ``power_mw``, and
       the other three are recorded from runs with their own ``--out``.
     - The sign-off's power check on the highest workload with its goal,
       and the three recorded runs. The 16x16 workload stayed the
       highest: 80.1 mW, against 75.8, 75.2 and 71.5 mW for 16x8, 8x16
       and 8x8, whose macros draw 19.5 to 19.6 mW against 22.0 mW
       (``make power-runs``)
   * - E1
     - Release 1.3 reads only write data bits 0 and 1, so synthesis
       removed ``u_cfg_bridge.hold_wdata[2..31]`` (chain 7 holds 60 flops,
       and the sign-off configuration lists ``cfg_wdata[2]`` as unread).
       Freeze is written from bit 2, so the patched netlist gains
       ``hold_wdata[2]`` on ``cfg_clk``. An ECO that copies only the
       freeze cone leaves an undriven input, and one that clocks the new
       flop from ``core_clk`` mixes two clocks on one chain. The layout
       comparison then reports an unlisted added flop, and the inherited
       unread-input entry for ``cfg_wdata[2]`` matches nothing.
     - high
     - The ECO adds both flops, each on its own clock and chain, both
       listed as exceptions of the layout comparison. The ECO's sign-off
       configuration restates the base's settings without the unread
       entry for ``cfg_wdata[2]``.
     - The ECO's sign-off (equivalence, structure, crossings and the
       layout comparison) and the chain trace of the ECO netlist
   * - E2
     - The gated four-state bench reads ``ID`` as 0x574D0002 and counts
       19 register request field bits at gate level. The ECO netlist
       reads 0x574D0003 and has 20, so the four-state run on the ECO
       fails twice although the design is right.
     - medium
     - The ECO's patches also change the gated four-state bench
       (revision 3, 20 bits), and the ECO's four-state runs read the
       patched copy. The base's bench stays as it is. Release 1.5 folds
       the change into the bench.
     - The four-state runs on the ECO's RTL and netlists, and the
       unchanged base run
   * - E3
     - The release 1.3 final database is the router's own, which the
       sign-off's database reader cannot open, so a layout comparison
       that starts from it cannot run. An exception for a rewired scan
       input matches no change of the kept items and fails as unmatched,
       and an ECO that writes over the base's ``final.def`` makes the
       start the final layout, which the check refuses.
     - medium
     - The start is a copy of the release 1.3 ``final.def`` kept apart
       from the ECO's outputs (``build/eco/start.def``), and only the
       added flops and the removed cone cells are listed as exceptions.
     - The layout comparison of the ECO's sign-off, with its figures in
       the run record
   * - E4
     - The equivalence tool holds inputs only, and the project's script
       ran without reset. From a power-up state with freeze at 1 the
       ECO's ``SUBBLOCKS`` stops while release 1.3's counts, and a later
       read differs. The revision change is bit 0 of the read data,
       which also carries bit 0 of every other register, so it cannot be
       cut alone.
     - medium
     - The check runs from reset with ``cfg_wdata[2]`` held at 0, in
       three runs with ``cfg_addr[2]``, ``cfg_addr[3]`` and
       ``cfg_addr[4]`` each held at 1. No run therefore reads an address
       whose bits 4 to 2 are all 0 other than ``ID`` (0x0001 to 0x0003,
       0x0020, 0x8000 and the like), which stays open. The ``ID`` value
       is left to the patched testbench and the sign-off's equivalence.
     - The three proofs of ``make eco-equiv``, and ``make
       eco-equiv-test``, in which the same comparison fails on a copy of
       the ECO netlist whose freeze bit reads 1 (at ``2ae3f25``; since
       release 1.5 ``make compare-netlists`` and
       ``compare-netlists-test``)
   * - E5
     - The integration notes give each chain's length and polarity for
       the chip's test program (chain 7 is 60 flops and plain, six of
       eight chains inverted). Every scan stage inverts through QN, so
       ``hold_wdata[2]`` makes chain 7 61 flops and inverted, and the
       freeze flop flips its core chain too. A test program that shifts
       the old lengths fails on two chains. The core chains are already
       1,789 to 1,791 flops, so a rule of one flop's balance was false.
     - medium
     - Each new flop joins the nearest chain of its own clock, the core
       chains stay within the 1% that the floorplan check allows, and the
       hand-off gives each changed chain's new length and polarity from
       the chain trace of the ECO's netlist.
     - The scan shift simulation and chain trace on the ECO netlist, and
       the scan section of the integration notes
   * - A1
     - About 75 spare scan flops with every input tied stay unknown after
       reset, which fails the gated four-state bench, and a scan flop on
       no chain fails the floorplan check. A later fix that uses one
       must connect its clock, which adds a tree sink that a frozen tree
       refuses and costs hold that a metal-only fix cannot buffer.
     - high
     - Spare flops are sinks of the ungated core clock tree, with the
       data input tied low and the scan pins on a core chain, counted in
       its length. A fix rewires only data and output.
     - The four-state runs on the release 1.5 netlists, the chain trace
       and shift simulation, the floorplan check's spare rules, and the
       spare table of the final layout
   * - A2
     - At 248 rows the macro band keeps its size, so the rows lose about
       10% and a 5% cell cut fills them to about 73% against 65% in
       release 1.3 (estimate). A target read from the final layout could
       be met by downsizing on the routed database.
     - high
     - A trial placement and global route of the release 1.4 netlist at
       the new outline sets the target, the density and the check's
       rule. The target is met at placement and held through routing.
     - The outline trial (`release_1_5_outline
       <../runs/release_1_5_outline.rst>`_), and the area by kind at
       placement and on the final layout of the release build
   * - A3
     - The release 1.4 ECO stage copies cones, repairs and refills, each
       a change of the base layers, and nothing maps a change onto spare
       cells. A revision change needs gates in the read path, because
       the ``ID`` constant is folded into logic. RVT spares at small
       drive may not meet timing on paths with about 26 ps of slack.
     - high
     - The spare groups carry x1 and x2 drive with LVT gates, each ``ID``
       revision bit comes from a kept tie cell of its own, and the
       metal-only stage is left to the next release.
     - The spare table and the revision tie cells in the integration
       notes, the revision tie check on the hand-off netlist, and the
       equivalence of the final netlist with the RTL
   * - A4
     - A channel carries about 2 x 146 signals and the port gates' clock
       and tie nets. A count of vertical tracks gives about 4.6 um, but
       the reserve, the straps and the pin column obstructions leave
       fewer, all converging at the mouth.
     - medium
     - Each width comes from a trial global route with the wrapper
       registers, port gates and tie cells placed, with no overflow and
       at least two free tracks of each vertical layer at the mouth.
       Channels stay under hard blockage with no rows.
     - The outline trial with its channel report and detailed route,
       and the channel and route margin reports of the release build
   * - A5
     - The locked four-state bench expects 67 clock gates and exact
       register group sizes at gate level, so an RTL change for area or a
       synthesis setting that moves a gate or a group bit fails it, and a
       locked file cannot be changed before release.
     - medium
     - The lock holds the top-level testbench, the cell and macro models
       and the scan bench, not the gated four-state bench. Its counts
       change only with the netlist change that causes them, and each
       change is recorded.
     - The four-state runs on the release 1.5 RTL and netlists, with any
       count change in the release record
