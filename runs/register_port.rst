Register port: the stale acknowledge after a configuration reset
================================================================

An early run of the testbench once printed ``cfg_ack rose with no
request``, on RTL and a testbench older than commit ``729c700``. Its log
was not kept. We rebuilt the old commits outside the repository, found the
run that prints it and traced it to the first bridge, which let a dropped
access raise ``cfg_ack``. Commit ``729c700`` had already removed it. We
then worked the present bridge through the same window by hand, added
directed resets around the core's acknowledge to ``+test=cfg_reset`` and
an assertion on the handshake to every run. The runs below were made on
2026-12-20. The present RTL is that of ``1de3382``, unchanged since
``12a9fbe``.

Reproduction
------------

Each commit was unpacked with ``git archive``, and the testbench of one
commit was built against the RTL of another, with the files of that RTL's
``design.json``. ``66a6107`` and ``fb141de`` have no ``tb/cells.v``, so
the one of ``d990399`` stood in. It is edge-triggered, like the models
that the sign-off bench generates. The run that prints the report is::

  git archive fb141de | tar -x -C old_tb
  git archive 02f9f21 | tar -x -C old_rtl
  cd old_tb
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module weaver_dmvr_tb -o bench cells.v tb/models/fakeregfile_128x64.v \
    ../old_rtl/rtl/clock_gate.v ... ../old_rtl/rtl/weaver_dmvr.v tb/weaver_dmvr_tb.sv
  obj_dir/bench +test=cfg_reset +seed=1 +cfg_offset_ns=1.37 +period_ns=1

which ends::

  BENCH FAIL at 574.528 ns: cfg_ack rose with no request (address 0000)
  BENCH FAIL at 574.828 ns: cfg_ack 1 before a new request
  BENCH FAIL: 2 errors

The sweeps ran seeds 1 to 20 at ``+cfg_offset_ns`` of 0.3, 1.37, 2.1, 3.3
and 4.6 ns. The bench of ``66a6107`` has no offset and a 5.000 ns
``cfg_clk``, so it ran seeds 1 to 40 at 1.37 ns, and 20 more runs of
``cfg_reset`` in a copy that takes the offset.

===========  ========  ===================  ===================  ===================
Testbench    RTL       ``cfg_reset``        ``regs``             ``core_reset``
===========  ========  ===================  ===================  ===================
``66a6107``  02f9f21   0 of 60, all pass    0 of 40              0 of 40, all pass
``fb141de``  02f9f21   100 of 100           0 of 100             0 of 100
``d990399``  02f9f21   100 of 100           0 of 100             0 of 100, all pass
``1de3382``  02f9f21   100 of 100           0 of 100             0 of 100, all pass
``fb141de``  729c700   0 of 100, all pass   0 of 100, all pass   0 of 100, all pass
``fb141de``  1de3382   0 of 100, all pass   0 of 100, all pass   0 of 100, all pass
``d990399``  1de3382   0 of 100, all pass   0 of 100, all pass   0 of 100, all pass
this change  1de3382   0 of 100, all pass   0 of 100, all pass   0 of 100, all pass
===========  ========  ===================  ===================  ===================

Each cell counts the runs that print the report. On the RTL of
``02f9f21``, every ``regs`` run of the later benches, 7 of the 40
``regs`` runs of ``66a6107`` and 3 ``core_reset`` runs of ``fb141de``
fail on the idle bit or on BUSY_CYCLES while vector beats wait. The same
commit ``729c700`` made waiting vector beats count as busy, and these
failures have nothing to do with the port.

The report comes at the first 2-cycle reset of phase 2 (1.1 ns after the
third ``cfg_clk`` edge of a read) in every run, at 571.5 to 575.3 ns
depending on the offset. With failures made non-fatal in a copy of the
bench, it came at each of the four 2-cycle rounds of phase 2 and at no
other phase. The bench of ``66a6107`` used only 6-cycle resets, and the
same acknowledge then rose and fell inside the reset, at the monitor's
third sample, while its check on ``cfg_ack`` in a reset began at the
fourth. ``fb141de`` added the 2-cycle resets that move the rise past the
release, so the report most likely came from that bench, or from a
working copy between it and ``729c700``.

Cause
-----

Values seen 0.2 ns after each ``cfg_clk`` edge in the run above
(testbench of ``fb141de``, RTL of ``02f9f21``, seed 1, offset 1.37 ns):

==========  =============  ===========  ======  =========  ============  ============  ===========
Edge (ns)   ``cfg_rst_n``  ``cfg_req``  State   Request    Ack sync      Core ack      ``cfg_ack``
==========  =============  ===========  ======  =========  ============  ============  ===========
549.308     1              1            SETUP   0          0             0             0
554.312     1              1            WAIT    1          0             0             0
559.316     1              1            WAIT    1          0             1             0
564.320     0              0            WAIT    1          0             1             0
569.324     0              0            WAIT    1          1             1             0
574.328     1              0            ACK     0          1             1             1
==========  =============  ===========  ======  =========  ============  ============  ===========

The requester shares the configuration reset, so it dropped ``cfg_req``
with the reset at 560.416 ns, just after the core raised its acknowledge
(559.5 ns). The reset reaches the bridge's state only on the fourth edge
after the pin falls (two synchronizer stages and the registered copy), and
the pin was back at 570.424 ns. Meanwhile the old ``CFG_WAIT`` state
looked only at the returning acknowledge and not at ``cfg_req``. When that
acknowledge arrived at 574.328 ns, the bridge raised ``cfg_ack`` with the
pin high and no request. A request raised with the release would have
taken it as its own acknowledge, with the data of the dropped read.

Fix
---

Commit ``729c700`` gave ``CFG_WAIT`` its first branch, now lines 77 to
80 of ``rtl/cfg_bridge.v``::

  if (!cfg_req) begin
    request <= 1'b0;
    cfg_state <= CFG_IDLE;
  end else if (ack_sync) begin

With the request seen low, the access is dropped before the bridge looks
at the acknowledge. The same commit made ``CFG_SETUP`` drop a request that
falls early and added ``cfg_rst_n_q`` to ``launch``. Taking only that
first branch out of a copy of the present bridge brings the report back in
the same run (``BENCH FAIL at 559.516 ns: cfg_ack rose with no request``),
so that branch is what removed it. The same test, seed and offset pass on the
RTL of ``729c700`` and of ``1de3382``.

The present bridge by hand
--------------------------

Edges C1, C2 and so on follow the edge after which the requester raised
``cfg_req`` (0.5 ns after it), and E1, E2 and so on follow the
configuration reset, which the bench asserts 1.1 ns after an edge. The
phase p is the time from the last ``core_clk`` edge to C2. The bridge
raises its request level at C2, the core serves it 3 - p ns later, and
the core acknowledge rises 6 - p ns after C2, so between C3 (C2 + 5.004
ns) and C4 whenever p is below 0.996 ns. ``cfg_ack`` then rises at C6.
For p above 0.996 ns (a 4 ps window) everything on the ``cfg_clk`` side
comes one edge earlier. The core acknowledge falls 3 - p ns after the
request level falls, before the next ``cfg_clk`` edge at every phase.
For example, at p = 0.1, 0.5 and 0.9 ns the core acknowledge rises 5.9,
5.5 and 5.1 ns after C2, and at 0.998 ns it rises at 5.002 ns, 2 ps
before C3.

A pin reset that falls after E0 is synchronized at E2 and registered at
E3, so the state is held in reset from E4. For a 2-cycle reset (released
at E2 + 1.1 ns) that is E4 and E5, and the first new access can start at
E6. For a 6-cycle reset it is E4 to E9.

Case (a), reset while the core acknowledge is up and ``cfg_req`` is still
high, placed at C5 + 1.1 ns (at C4 + 1.1 ns the rows from E1 on are the
same):

=============  =============  ===========  =====================  =======  ========  =========  ===========
Edge           ``cfg_rst_n``  ``cfg_req``  State after            Request  Core ack  Ack sync   ``cfg_ack``
=============  =============  ===========  =====================  =======  ========  =========  ===========
C5             1              1            WAIT                   1        1         1          0
E1 = C6        0              0            IDLE, request dropped  0        1, falls  1          0
E2             0              0            IDLE                   0        0         1          0
E3             1              0 or 1       IDLE, no launch        0        0         0          0
E4, E5         1              0 or 1       IDLE, own reset        0        0         0          0
E6             1              1            SETUP                  0        0         0          0
E11            1              1            ACK                    0        1         1          1
=============  =============  ===========  =====================  =======  ========  =========  ===========

The old ``CFG_WAIT`` raised ``cfg_ack`` at E1 here. With a 2-cycle reset
this case is also (c): the pin rises at E2 + 1.1 ns while the acknowledge
synchronizer still holds a 1, which clears at E3. A request (d) raised
with the release is sampled at E3 and held back by that 1, and one raised
at E3 + 0.5 ns meets the bridge's own reset. Both launch at E6, and a
write of the dropped access was served at C2 + 3 - p, so it has taken
effect.

Case (b), the requester drops ``cfg_req`` at C6 + 0.5 ns on seeing
``cfg_ack``, and the reset follows 0.6 ns later while the core
acknowledge is still up:

=============  =============  ===========  =====================  =======  ========  =========  ===========
Edge           ``cfg_rst_n``  ``cfg_req``  State after            Request  Core ack  Ack sync   ``cfg_ack``
=============  =============  ===========  =====================  =======  ========  =========  ===========
C6             1              1            ACK                    0        1, falls  1          1
E1 = C7        0              0            IDLE                   0        0         1          0
E2             0              0            IDLE                   0        0         0          0
E3             1              1            SETUP                  0        0         0          0
E4, E5         1              1            IDLE, own reset        0        0         0          0
E6             1              1            SETUP                  0        0         0          0
E11            1              1            ACK                    0        1         1          1
=============  =============  ===========  =====================  =======  ========  =========  ===========

Here the acknowledge synchronizer is already 0 at the release, and a
request raised with the release launches at E3, before the bridge has
seen its own reset. That reset returns the state to idle at E4 before the
request level rises, and the access starts again at E6. A request raised
one cycle later first launches at E6. In both cases ``cfg_ack`` never
rises without a request, and the next access completes once with its own
data, within 9 cycles.

Directed cases and the assertion
--------------------------------

``+test=cfg_reset`` now adds three kinds of reset to each of its eight
rounds: two and one edges before ``cfg_ack`` would rise (case a, and c
when 2 cycles long) and 0.6 ns after the requester drops ``cfg_req``
(case b). Over the rounds each kind meets every combination of read or
write, 2 or 6 cycles, and the next request (d) raised with the release or
in the next cycle. Writes clear the enable bit, which must read 0 after
the reset, and the requester then repeats the write and enables traffic
again. The register port monitor asserts in every run, also inside a
configuration reset, that ``cfg_ack`` rises only while ``cfg_req`` is high
and at most once between two rises of ``cfg_req``.

A traced copy of the bench, which adds only a dump and a print, ran the
five offsets and read the bridge at each of the 120 directed resets. The
core acknowledge was up at all of them. All 40 of the 2-cycle resets of
kinds 0 and 1 were released with the acknowledge synchronizer at 1. The
``cfg_clk`` phase met every tenth of the ``core_clk`` period for each
kind over the five offsets, and 6 or 7 tenths in each run. One reset, at
offset 2.1 ns, came where p was 0.998 ns, and landed just after
``cfg_ack`` rose, which the run reports as placed late.

Checks seen to fail, each in a copy outside the repository:

* A bridge whose ``CFG_WAIT`` drops the access only while the
  acknowledge is still low (``if (!cfg_req && !ack_sync)``), so that it
  raises ``cfg_ack`` at E1 of the one-edge kind. The pulse lies inside
  the reset at the first sample, which the earlier monitor did not check.
  ``cfg_reset`` failed eight times, once per round, no other check
  fired, and the other runs passed::

    BENCH FAIL at 1545.304 ns: cfg_ack rose with no request (address 0004)
    BENCH FAIL at 3516.880 ns: cfg_ack rose with no request (address 0000)

* A bridge that toggles ``cfg_ack`` in ``CFG_ACK`` while the request is
  still high. ``regs``, ``core_reset``, ``workload`` and ``cfg_reset`` all
  failed. Outside a configuration reset a second rise for one request
  always comes after a fall while the request is high, so the older check
  fires first. The new one stands alone only where that fall lies inside
  a reset::

    BENCH FAIL at 94.144 ns: cfg_ack fell while the request was high (address 0000)
    BENCH FAIL at 99.148 ns: cfg_ack rose twice for one request (address 0000)

* A bench whose two-edge kind resets right after raising the request,
  before the request reaches the core, so a write is lost::

    BENCH FAIL at 3276.988 ns: write, two edges before cfg_ack, request up, 2-cycle configuration reset: CONTROL read 00000001 after the reset, expected 00000000

No directed case failed on the present RTL, and ``rtl/`` was not changed.

Runs of this change
-------------------

=========================================================  =========================  =============================
Run                                                        Result                     Time
=========================================================  =========================  =============================
sign-off ``lock,design,bench``, 3 jobs                     10 of 10 runs pass         38 s, bench check 37 s
``cfg_reset`` in that run                                  pass                       0.22 s (0.14 s before)
``cfg_reset``, ``regs``, ``core_reset``, seeds 1 to 20,    300 of 300 pass            28 s for all, 3 at a time,
offsets 0.3, 1.37, 2.1, 3.3 and 4.6 ns                                                ``cfg_reset`` 0.13 to 0.28 s
``make bench-lanes3``, 3 jobs                              all ten runs pass          143 s with its build
=========================================================  =========================  =============================

Each ``cfg_reset`` run prints its directed resets, for example at seed 1
and offset 1.37 ns::

  cfg_reset: two edges before cfg_ack, request up: 8 resets (4 writes, 4 of 2 cycles, 4 with the request at the release), 7 of 10 tenths of the core_clk period, 0 placed late
  cfg_reset: one edge before cfg_ack, request up: 8 resets (4 writes, 4 of 2 cycles, 4 with the request at the release), 6 of 10 tenths of the core_clk period, 0 placed late
  cfg_reset: request down, cfg_ack up: 8 resets (4 writes, 4 of 2 cycles, 4 with the request at the release), 7 of 10 tenths of the core_clk period, 0 placed late

Not covered
-----------

* The original run is lost. The pairing that reproduces it, the
  testbench of ``fb141de`` or later against the RTL of ``02f9f21``, was
  never a commit.
* The old pairings ran with edge-triggered cell models only. The kit's
  own models, which pass a change through both synchronizer stages on one
  edge, were not tried on them.
* A requester that holds ``cfg_req`` through the reset is not simulated.
  By reading the bridge, it would see ``cfg_ack`` rise during the reset
  and its access served a second time after it. The interface now
  requires the requester to drop ``cfg_req`` when ``cfg_rst_n`` falls.
* The new cases ran on the RTL only. Gate-level simulation, coverage and
  mutants of the sign-off were not rerun.
