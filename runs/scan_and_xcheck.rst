Scan shift and four-state reset check
=====================================

These are the first runs of the two netlist simulations on 2026-12-19. The
scan run used the placed netlist ``build/weaver_dmvr/place.v`` (sha256
``49a09272b2b1...``), whose chains were stitched after the first global
placement. The four-state run used the RTL and the synthesized netlist
``build/weaver_dmvr/synth.v`` (sha256 ``14efdb794aeb...``). Both netlists
ran with the kit's cell models, without timing (zero delay), and with
the macro model ``tb/models/fakeregfile_128x64.v``. The kit models only
the RVT cells, so the LVT and SLVT cells run on renamed copies of them,
written into the build folder. ``tools/sim.mk`` holds
the commands and ``tools/README.rst`` names the simulator.

The four-state check was later extended to the registers without a reset
and to the final netlist. Those runs used the synthesized netlist
(sha256 ``3facaa589eb0...``) and the final netlist of the hand-off views
(sha256 ``d35eabf4a07a...``) of a build of the frozen RTL, commit
``12a9fbe``, copied into ``build/weaver_dmvr/``. The final netlist holds
the scan flops, the clock tree, hold buffers, the Vt swaps, taps and fill.

The bench of these runs, ``tb/xcheck/xcheck_tb.sv``, was removed in
release 1.4. Its checks live on in ``tb/xcheck/gated_xcheck_tb.sv``
with the clock gate rules of release 1.3 (Release 1.3 power recovery,
section Four-state check).

Scan chains
-----------

``scripts/scan_chains.py`` follows each chain from ``scan_in[i]`` through
the SI pins of the scan flops to ``scan_out[i]``, across buffers and
inverters. It also traces every flop's clock back to a port. The shift
simulation (``make scan-sim``) holds ``scan_en`` and ``test_mode`` at 1,
runs both clocks at 100 MHz, drives a pseudo-random bit stream into each
``scan_in`` and compares 400 bits at each ``scan_out`` against the input
delayed by the traced length. An ASAP7 scan flop has only QN, so every
stage inverts. We derive each chain's polarity from the netlist as the
parity of its flops plus any inverters on the scan path. The bench checks
that exact polarity, not "either plain or inverted".

=====  ======  ========  ========  ==============================  ========================
Chain  Length  Polarity  Clock     Last flop                       Shift result
=====  ======  ========  ========  ==============================  ========================
0      1542    plain     core_clk  ``u_bilinear0.previous_half``   400 bits, 0 mismatches
1      1542    plain     core_clk  ``u_bilinear0.previous_half``   400 bits, 0 mismatches
2      1542    plain     core_clk  ``u_bilinear0.previous_half``   400 bits, 0 mismatches
3      1542    plain     core_clk  ``u_cfg_regs.early_exits``      400 bits, 0 mismatches
4      1543    inverted  core_clk  ``u_cfg_regs.busy_cycles``      400 bits, 0 mismatches
5      1543    inverted  core_clk  ``u_cfg_bridge.core_rdata``     400 bits, 0 mismatches
6      1542    plain     core_clk  ``u_cfg_bridge.core_rdata``     400 bits, 0 mismatches
7      62      plain     cfg_clk   ``u_cfg_bridge.cfg_state``      400 bits, 0 mismatches
=====  ======  ========  ========  ==============================  ========================

All 10,858 flops of the netlist are on exactly one chain, so there are
no exceptions to list. The core chains differ by one flop (0.06% of the
mean, against the 5% spread that the script accepts). Chains 0 to 6 hold
only ``core_clk`` flops and chain 7 only ``cfg_clk`` flops. The four
synchronizer first stages (``u_stage1`` of ``sync_2ff``) are found by
instance name, and no chain ends on one. The SE pin of every chained flop
is driven from ``scan_en``.

Four-state reset check
----------------------

``tb/xcheck/xcheck_tb.sv`` starts with every register and memory unknown
and holds both resets for 30 core cycles with both clocks running, at the
functional periods. Data inputs are unknown whenever their valid is low.
After the release it waits 300 idle cycles, reads ID and STATUS, sends
two small CUs of the workload case (three subblocks, 405 words per
list) with random stalls on ``pred_ready`` and ``mv_ready``, and compares
every beat with the reference model's expected data. It then repeats the
R9 case, a 10-cycle core reset while idle with non-zero counters, and
reads SUBBLOCKS, BUSY_CYCLES and STALL_CYCLES right after it.

From the sixth edge of each clock the bench fails on an unknown
``cmd_ready``, ``win0_ready``, ``win1_ready``, ``pred_valid``,
``mv_valid`` or ``cfg_ack``, on unknown ``pred_data`` or ``mv_data``
while its valid is high, on unknown ``cfg_rdata`` at the acknowledge of
a read, and on a ready or valid
output that is high during a reset. A checker bound to every ICG cell
fails when a gate's enable is not 1 on a clock edge while the core reset
is held, and the bench fails unless exactly eight gates carry it. In the
netlists the checker is bound to every ICG cell of the kit in all three
Vt flavours, because the layout resizes the gates (the final netlist has
``ICGx2``, ``ICGx3``, ``ICGx4`` and ``ICGx8DC`` in SLVT).

Registers without a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification lists the registers that have no reset (Clocks, resets
and modes, Resets). We found them by reading every clocked always block
in ``rtl/`` for registers assigned outside a reset branch, and the cells
of ``sync_2ff``. The bench puts a state probe on each of them and counts
their unknown bits twice, in the last cycle of the reset and after the
idle stretch. In the RTL the probes are bound to the registers of each
module. In a netlist a probe is bound to every sequential cell, and it
takes its group from its instance name. Synthesis names a flop after its
register (``g_win_bank[0].u_bank0.we_q$_DFF_P_``) and the layout keeps
the name, so one set of patterns serves ``synth.v`` and the final
netlist.

The bench fails when a group does not hold exactly the bits of the
specification's table, when the number of probes differs from the number
of sequential cells that ``tools/sim.mk`` counts in the netlist, or when
any flop outside the groups is unknown in the last cycle of the reset.
After the reset, flops outside the groups may take unknown data from the
idle inputs. These are only counted.

The final netlist gave::

   group without reset          bits  in reset  after reset
   reset copies                   16         0            0
   synchronizers                   8         0            0
   macro enables                  24         0            0
   macro address and data        624         0          384
   macro read data               488       488          488
   window read data              360         0          360
   register request fields        19        19           19
   register core side             37         0            0
   other flops                  9061         0          312
   XCHECK PASS: outputs known after reset, 3 subblocks of traffic, 192 pred and 3 mv beats matched

``synth.v`` gave the same table. The RTL run has no row for other flops
and counts 512 and 49 bits in the read data and request rows, which
synthesis trims to the bits in use.

The macro read data and the register request fields stay unknown through
the reset, which shows that they really have no reset, and all control
outputs are known all the same. The enables, the registered resets, the
synchronizers and the core side of the register port are known in reset.
The macro write data (the window banks' ``wdata_q``) and the window read
data are known in reset and take unknown data after it, as do 312 flops
that do have a reset: ``write_data_q`` of both window writers, the open
command FIFO entries and ``head_last`` of the sequencer, and nine bits of
``mv_data`` in ``bipred_out``. Each of them follows an input that the
bench leaves unknown while its valid is low.

Results
-------

The four-state rows are the runs of the extended bench with
``SIM_THREADS=2``, on a machine that ran other jobs at the same time. A
repeat of an unchanged netlist compiles faster, so the times vary.

=====================  ====================  =======  =====================================
Target                 Input                 Result   Wall time
=====================  ====================  =======  =====================================
``scan-sim``           ``place.v``           pass     73 s first run, 7 to 15 s on repeats
``scan-sim-test``      broken copy           fails    15 s, good run included
``xcheck-rtl``         RTL, LANES = 2        pass     under 1 s
``xcheck-netlist``     ``synth.v``           pass     27 to 49 s
``xcheck-final``       final netlist         pass     51 to 167 s
``xcheck-test``        three bad copies      fail     22 to 27 s, its synthesis included
=====================  ====================  =======  =====================================

The scan repeats were quicker, and we did not look into why.

Checks seen to fail
-------------------

``make scan-sim-test`` writes a copy of the netlist in which the SI pin
of flop 771 of chain 3 is left open, and passes only when both checks
fail on it::

   fault: chain 3 is broken after u_bdof.flow2_gxgy[13]$_DFF_P_ (771 flops traced)
       3    1542     plain      400           0      400
   SCAN SHIFT FAIL: 1 chain checks failed

In one run by hand with a wrong length (1543) given for chain 3 and a
wrong polarity for chain 7, the shift bench failed on both chains.

``make xcheck-test`` copies the RTL and removes the reset term from the
clock-gate enable of ``cfg_regs``. The RTL run fails on the gate checker
and on the counters after the idle reset. The netlist synthesized from the
same copy fails on the gate checker, on the flops behind the closed gate
that stay unknown in reset, and because ``cmd_ready`` stays unknown::

   XCHECK FAIL at 6.500 ns: clock gate xcheck_tb.dut.u_cfg_regs.u_clock_gate.u_icg.u_gate_reset_check has enable 0 during the core reset
   XCHECK FAIL at 1931.370 ns: register 000c reads 00000003, expected 00000000
   XCHECK FAIL at 30.000 ns: 166 flops outside the groups without reset are unknown in reset
   XCHECK FAIL at 34.000 ns: unknown control output: cmd_ready x win0_ready 1 win1_ready 1 pred_valid 0 mv_valid 0

It then writes a copy of the final netlist in which the D pin of
``u_seq.rst_n_q`` is tied to 1, so the sequencer never sees its reset,
and passes only when that run fails on ``cmd_ready`` and on the flops in
reset::

   XCHECK FAIL at 6.000 ns: unknown control output: cmd_ready x win0_ready 0 win1_ready 0 pred_valid 0 mv_valid 0
   XCHECK FAIL at 30.000 ns: 233 flops outside the groups without reset are unknown in reset

A gate-level run with an unknown control output fails every cycle and
would otherwise run into the 50 us time-out, which took 20 minutes for
the synthesized bad copy. The bench therefore stops after 100 errors.

Two further bad copies of the final netlist were run by hand with
``make xcheck-final XCHECK_FINAL=...``. In the first, the D pin of
``u_cfg_regs.g_counter[3].high[15]`` (bit 31 of EARLY_EXITS, which the
bench never reads) is driven unknown. Only the check of the flops in
reset sees it, and it names the flop. In the second, the eight ``we_q``
flops of the wrappers are renamed, so the group finds too few bits::

   XCHECK FAIL at 30.000 ns: flop xcheck_tb.dut.u_cfg_regs.g_counter[3].high[15]$_DFFE_PP_.u_state_probe is unknown in reset and is not in a group without reset
   XCHECK FAIL at 0.100 ns: 16 bits found in group macro enables, expected 24

A netlist without sequential cells ends ``xcheck-final`` with ``no
sequential cells``, and a gate-level run without the cell count stops on
a fatal error at 0.1 ns.

A missing netlist, a missing cell model folder, a cell without a model
and text that the chain script cannot read each end the targets with a
non-zero status.

Not covered
-----------

* The scan runs recorded here used the placed netlist. The four-state
  runs on the final netlist simulate its clock tree, hold buffers and Vt
  swaps at zero delay, as logic only.
* All netlist runs are zero-delay, so they say nothing about shift
  timing. That belongs to the ``shift`` mode timing checks.
* Only shift is simulated. Capture cycles and test patterns are not.
* In the RTL, a rising edge from 0 to unknown on a gated clock still
  triggers the flops, so a missing reset term does not show as an
  unknown output there. The RTL check of R9 rests on the gate checker
  and on the counter reads, and only the netlist run shows the unknown.
* The gate checker assumes that every ICG cell belongs to the core
  domain and must be open during a core reset. This holds for the eight
  wrapper gates of ``synth.v`` and of the final netlist. A gate inferred
  by synthesis or placed on ``cfg_clk`` would need a different condition.
* The RTL run cannot look for unknown flops outside the groups, because
  the bench has no list of every RTL register. That check runs on the
  netlists only, where it covers every sequential cell.
* A netlist flop finds its group by its instance name. A flow that
  renamed registers would move flops out of their groups, which the
  exact bit counts catch. The counts must be changed by hand when
  synthesis keeps or removes other bits.
* The rule is sampled for one reset only, both resets together from
  power-up with one ``cfg_clk`` phase. A core reset alone or a
  configuration reset alone is not sampled. The edge counts in the
  specification's table come from the RTL and from one window bank and
  one prediction buffer watched in an RTL run, not from the netlists.
* The RTL run covers LANES = 2 only. The burst has three subblocks and
  no stalls on the north streams.
* The 5% limit on the core chains' spread is this script's reading of
  "about equal lengths", not a figure of the specification.
