Release 1.1 layout and sign-off
===============================

Release 1.1 adds the CUs with a side of 8 (16x8 and 8x16 subblocks and
8x8 CUs) to the block, at the fixed outline and with the release 1.0
floorplan, grid, clock structure and flow. The RTL change is described
in the specification and the microarchitecture. This record covers the
layout and sign-off runs that followed.

First layout
------------

``make views`` on the release 1.1 RTL (commit ``1a1ed71``), 8 threads,
took 3 min 24 s from synthesis to the hand-off views. Synthesis gave
58,928 cells against 58,971 for release 1.0 (the 8-sample paths added
about 700 cells, and the rest moved within the usual spread of the
synthesis). Timing from the layout tool's own extraction:

==========================  ===========  ===========
Stage, ``func``             SS setup     FF hold
==========================  ===========  ===========
global route                +24.1 ps     +5.5 ps
ECO, start                  +20.0 ps     +11.8 ps
ECO, end                    +18.2 ps     +12.8 ps
==========================  ===========  ===========

The detailed route had no violation, and the Vt recovery left 0.9% SLVT
and 87.1% RVT. The ECO made no repair round, because no endpoint missed.
No script was changed for this layout.

Reset crossing
--------------

The first ``make signoff`` on a clean checkout (commit ``62667f4``, 6
threads) failed one check::

  FAIL  crossings    5 of 6 items passed, 232 s
        fail reset/core_rst_n: core_rst_n to u_bdof.rst_n_q: stage 1 of 2
        (u_bdof.rst_n_q) must feed one flip-flop of its own clock and
        nothing else, and feeds u_bdof.block_add[0], ... and 15 more

In release 1.0 the only crossing from ``core_rst_n`` was the first stage
of the reset synchronizer. Now the check found the pin reaching the
registered reset of every unit directly. The final netlist showed why.
The test-mode bypass ``test_mode ? rst_n_in : rst_n_sync`` in
``reset_sync`` had been synthesized as one ``OA222x2`` with the inputs
(``!test_mode | pin``), (``test_mode | sync``) and (``pin | sync``). With
``test_mode`` at 0 the output is ``sync``, but the third term is the
consensus of the other two and still connects the pin, so the structural
check sees a path around the synchronizer. Release 1.0 had the same RTL,
and synthesis had built it as an ``AO32x1`` without that term. The new
logic elsewhere changed the synthesis result.

The bypass is now built from two kit cells in ``reset_sync`` (an
``INVx1`` and an ``AO22x1``, ``test_mode & pin | !test_mode & sync``),
and synthesis keeps them as written. With ``test_mode`` at 0 the term of
the pin is 0 by case analysis. ``signoff run --only crossings,equiv`` on
the rebuilt layout then passed (crossings 6 of 6, equivalence 6 of 6),
with ``core_rst_n`` reaching only the synchronizer's first stage again.
The rest of that first run, which was stopped after the slack and
corners checks, had passed every check it reached.

Sign-off
--------

The layout of commit ``8ad7a97`` (the RTL with the bypass cells) was
signed off with ``--record``, which writes ``runs/signoff.csv`` for the
record check of later runs. It ended in ``SIGNOFF PASS`` after 12 min
49 s on 8 threads.

==================================  ================  ================
Figure                              release 1.0       release 1.1
==================================  ================  ================
setup slack, ``func``, SS           +38.6 ps          +34.9 ps
hold slack, ``func``, FF            +11.3 ps          +10.4 ps
hold slack, ``func``, SS            +34.8 ps          +28.6 ps
synthesized cells                   58,971            58,509
placed cells                        64,606            63,988
flops                               10,637            10,821
standard cell area                  9,607 um2         9,625 um2
utilization, placed                 56.1%             56.2%
SLVT / LVT / RVT                    0.2 / 12.4 /      2.4 / 9.4 /
                                    87.4%             88.2%
IR drop VDD / VSS (estimate)        1.77% / 1.86%     1.77% / 1.86%
power, workload (estimate)          98.3 mW           98.9 mW
clock skew, ``core_clk``            27.6 ps           18.9 ps
wire length                         360,052 um        375,324 um
router violations, DRC              0, 0              0, 0
lines / branches covered            99.62% / 99.38%   99.66% / 99.61%
mutants, all / control              29 of 30 /        28 of 30 /
                                    19 of 20          18 of 20
==================================  ================  ================

The throughput figures of the bench runs in the same sign-off are
308.0 cycles per 16x16 subblock, 196.8 per 16x8 subblock, 168.0 per
8x16 subblock and 79.0 per 8x8 CU, against 512, 256, 256 and 128.

Clean checkout and release run
------------------------------

Commit ``3ea73cb``, which adds ``runs/signoff.csv`` and records to
``8ad7a97``, was built from a clean checkout beside the locked limits.
``make signoff`` with 8 threads took 19.5 minutes: the flow to GDS and
the views, the hand-off reports, the model check, the routing margin,
the scan shift (``SCAN SHIFT PASS: 8 chains, 400 bits checked on
each``, chains of 1,537 and 1,538 flops and 60 on ``cfg_clk``), the
four-state check on the RTL and both netlists, and the whole sign-off.
Its final DEF is byte for byte that of the record run, and its 100
figures equal those of the record run except the RTL simulation time.
It ended::

  PASS  crossings    6 of 6 items passed, 322 s
  PASS  bench        16 of 16 items passed, 554 s
  PASS  gatesim      24 of 24 items passed, 702 s
  PASS  ir           2 of 2 items passed, 778 s
  PASS  mutants      2 of 2 items passed, 829 s
  PASS  rtl          7 of 7 items passed, 847 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines left out above (lock, placement, size, structure, design, lvs,
grid, electrical, parasitics, slack, corners, equiv, macros, routing,
coverage, drc, clocks, constrained, exceptions, sdc, power) passed too.
``signoff run --release`` on the same build took 16.9 minutes and ended
in the same verdict, ``SIGNOFF PASS weaver_dmvr: 29 passed``, with the
same figures.

``make ci`` on a clean checkout of ``2c8527b`` (the records and notes on
top of ``3ea73cb``) with an empty home folder, run beside the
release run, passed in 14 minutes (bench, coverage and mutants, the
model's checks, the twenty tests at LANES = 3, the flow through global
placement with its checks, equivalence of that netlist with the RTL, the
floorplan check and the early sign-off).

What was not run: a sign-off at LANES = 3, and power or IR drop for a
workload of the narrow shapes. The power figure is that of the 16x16
workload run, as the sign-off configuration names it.
