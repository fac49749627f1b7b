Scan shift and four-state reset check, first runs
==================================================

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
and holds both resets for 20 core cycles with both clocks running, at the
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
is held, and the bench fails unless exactly eight gates carry it.

Results
-------

=====================  ===============  =======  =====================================
Target                 Input            Result   Wall time
=====================  ===============  =======  =====================================
``scan-sim``           ``place.v``      pass     73 s first run, 7 to 15 s on repeats
``xcheck-rtl``         RTL, LANES = 2   pass     2 s
``xcheck-netlist``     ``synth.v``      pass     12 s first run, 2 s on repeats
``scan-sim-test``      broken copy      fails    15 s, good run included
``xcheck-test``        bad copy         fails    51 s, its synthesis included
=====================  ===============  =======  =====================================

The repeats were quicker, and we did not look into why.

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
same copy fails because ``cmd_ready`` stays unknown, since the enable bit
behind the closed gate never resets::

   XCHECK FAIL at 6.500 ns: clock gate xcheck_tb.dut.u_cfg_regs.u_clock_gate.u_icg.u_gate_reset_check has enable 0 during the core reset
   XCHECK FAIL at 1921.370 ns: register 000c reads 00000003, expected 00000000
   XCHECK FAIL at 24.000 ns: unknown control output: cmd_ready x win0_ready 1 win1_ready 1 pred_valid 0 mv_valid 0

A missing netlist, a missing cell model folder, a cell without a model
and text that the chain script cannot read each end the targets with a
non-zero status.

Not covered
-----------

* The routed netlist does not exist yet. ``SCAN_NETLIST`` points the
  scan run at it once the flow writes it. The clock tree, hold buffers
  and Vt swaps of later stages have not been traced or simulated.
* Both netlist runs are zero-delay, so they say nothing about shift
  timing. That belongs to the ``shift`` mode timing checks.
* Only shift is simulated. Capture cycles and test patterns are not.
* In the RTL, a rising edge from 0 to unknown on a gated clock still
  triggers the flops, so a missing reset term does not show as an
  unknown output there. The RTL check of R9 rests on the gate checker
  and on the counter reads, and only the netlist run shows the unknown.
* The gate checker assumes that every ICG cell belongs to the core
  domain and must be open during a core reset. This holds for the eight
  wrapper gates of ``synth.v``. A gate inferred by synthesis or placed on
  ``cfg_clk`` would need a different condition.
* The RTL run covers LANES = 2 only. The burst has three subblocks and
  no stalls on the north streams.
* The 5% limit on the core chains' spread is this script's reading of
  "about equal lengths", not a figure of the specification.
