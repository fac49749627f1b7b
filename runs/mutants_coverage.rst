Mutant survivors and coverage, directed search cases
====================================================

The sign-off mutant check (``--only mutants -j 6``) on 2026-12-19 caught 25
of the 30 mutants drawn over all modules, one short of the bar of 26, and
19 of the 20 in control logic. Coverage (``--only coverage -j 6``) on the
same sources already passed with 99.47% of lines and 98.69% of branches.
We looked at why each survivor got through, added directed subblocks to
the ``sadband`` case and more CUs to the ``random`` case, and ran both
checks again.

::

   before  all      83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   after   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Why the search mutants survived
-------------------------------

Four survivors sit in the search and the refinement. Each changes a cost,
or an input of the error surface, by a few codes. The earlier cases have
costs that differ by tens to hundreds near the minimum, so an error of 2
or 4 never moved the best offset or the quotient. We traced each mutant
to the exact bits that it touches in the design as the check reads it,
wrote the same error as a predicate on the model's costs, and drew
candidates from two-level pictures a few codes apart until the predicate
held. Two subblocks were kept for each mutant.

======  ===========================================  =================================================
Mutant  Place and error                              Subblock condition
======  ===========================================  =================================================
3       ``dmvr_refine.v:269``, bit 3 of the y        best offset inside the search, and twice the
        divisor lost in the first division step      difference of the y neighbours less than 8 below
                                                     a denominator with bit 3 set
5       ``dmvr_sad.v:123``, bit 1 of ``a - b`` lost  clearing bit 1 of the non-negative differences of
        in one absolute difference cell              dx = -2 at output columns 4 and 12 moves the offset
12      ``dmvr_bilinear.v:198``, bit 10 of           list 1 sample 1 of each half row (columns -1 and
        ``u_bilinear1.previous_half`` held at 1      7), rounded with bit 0 of the row below set,
                                                     moves the offset
20      ``dmvr_refine.v:201``, bit 2 of cost         best offset (0, -1), and flipping bit 2 of its
        (1, -1) inverted on the way to the           right neighbour changes the x offset
        error surface
======  ===========================================  =================================================

Mutant 12 is not a reset value, although the draw names the reset branch.
It holds the output of the reset multiplexer, so bit 0 of horizontal
sample 1 is 1 in every cycle. That sample is column -1 in the left half row
and column 7 in the right one, and it enters only the SAD terms of output
columns 0, 1, 8 and 9 at dx = 1 and 2. Our first predicate changed
columns -1 and 7 of the whole list 1 block. Its two subblocks passed with
the mutant on, because column 7 of the left half row is sample 9, a
different bit. The predicate now changes only the four terms above.

All four were confirmed first by running the mutant bench binary of the
earlier check on the new case files, then by the whole check:

::

   3,all,caught,test=sadband,"rtl/dmvr_refine.v:269: u_refine.divisor_y[3] stuck at 0 ...
   5,all,caught,test=sadband,"rtl/dmvr_sad.v:123: bit 1 of 'a - b' stuck at 0 ...
   12,all,caught,test=sadband,"rtl/dmvr_bilinear.v:198: bit 10 of the value after ...
   20,all,caught,test=sadband,"rtl/dmvr_refine.v:201: u_refine.surface_cost[138] inverted ...

Survivors that no input reaches
-------------------------------

Mutant 28 (``interp_list.v:280`` in ``u_interp1``) inverts the compare of
strip position 6 with read column 5. Position 6 of a strip is
``clamp(lead_col + 6) - 6 * word_of(clamp(lead_col))``. The refined
integer move is -2 to 2, so ``lead_col`` stays within 0 to 20, and the
position is always 6 to 11. A later column of the select chain then always
matches and overrides the inverted compare. The one exception is the
reset value 0 of ``pick``, which lasts until the first enabled clock of
the first interpolation. That row is a stale read, and the lane history
shifts it out before the first column word is formed. Both lists and
LANES = 3 give the same bounds. This is an argument from reading the
RTL, not a proof, and the sign-off's proof did not clear the mutant, so
it stays a survivor. The position range is now asserted in the RTL, see
below.

Mutant 102 (``interp_list.v:114`` in ``u_interp0``) keeps ``busy`` at 1
after the first interpolation, so the clock gate of the list stays open
while idle. ``busy`` feeds only that enable and an assertion, which the
check leaves out. The registers behind the gate take stale window reads
and flush them before use, as above, and the border registers load only on
``take_*`` strobes, which are on the free clock and low while idle. No port
shows the difference, and the bench cannot reach inside the design. The
clock gate assertion added below fails on it in every bench run of the
RTL, but the mutant check does not see RTL assertions, so it stays a
survivor. The control bar passes without it.

Coverage
--------

Two reachable points were open. ``interp_list.v:118`` (the refined vector
clipped at the 18-bit limit on y) had no case, because the clip subblocks
of ``random`` were all on x. Two subblocks now push list 0 past the top and
list 1 past the bottom on y. ``cfg_regs.v:126`` (the carry of a counter
into its upper 16 bits) needs 65,536 events without a clear. The
``random`` case now has 219 subblocks, and its run counts 72,565 busy
cycles, which the bench compares with its own count. The bench's
``regs`` run now also holds a pred beat for 65,600 cycles and reaches the
same carry, so this part of ``random`` (110 of its subblocks, about
0.6 MB) can go if the bench change stays.

==========  ===================  ===================  =====================
Figure      Before               New cases            New cases and bench
==========  ===================  ===================  =====================
lines       99.47% (1501/1509)   99.60% (1503/1509)   99.60% (1503/1509)
branches    98.69% (602/610)     99.18% (605/610)     99.34% (606/610)
==========  ===================  ===================  =====================

The last column adds the testbench's slow requester, which keeps
``cfg_req`` high for up to two more ``cfg_clk`` cycles after the
acknowledge and so reaches the else arm of ``cfg_bridge.v:88``.

These points stay open:

==============================  ===========================================================
Point                           Reason
==============================  ===========================================================
``interp_list.v:154-155``       ``word_of`` returns word 4 only for column 24 or more. The
(word 4)                        interpolation asks for the word of the clamped first column
                                (0 to 4), the next strip's column (at most 18) and the lead
                                column (at most 20), so no input reaches it.
``bdof.v:296-299``              the stall replay ends in ``HOLD_REPLAY3``. Its last arm
(replay end)                    needs ``busy`` low, and ``busy`` holds through the replay
                                because the gated pipeline is frozen, so it is unreachable.
                                The ``!o_ready`` arm needs ``pred_ready`` to fall in the
                                three replay cycles while the output skid is full. That
                                depends on the bench's stall draws, not on case data.
``reset_sync.v:17`` (then)      ``test_mode`` is tied to 0 in the functional bench. The
                                scan shift simulation drives it, outside this check.
==============================  ===========================================================

What was run and what was not
-----------------------------

All runs were on 2026-12-19 with these case files. The middle column of
the coverage table and a first mutant run (29 of 30, 19 of 20) used the
testbench of commit 520b5b4, on a copy of the working tree, because the
working tree's testbench then failed its ``regs`` run with no mutant on
(``no pred or mv beat for 40000 cycles``), which stops the mutant check.
Once that testbench passed (bench check: 14 of 14 items), the mutant run
quoted at the top and the last coverage column came from the working
tree itself. Both mutant runs drew the same mutants and left the same
two survivors. The figures must be taken again if the testbench changes
before it is committed.

``python3 model/weaver_model.py --check tests/cases`` and
``python3 model/crosscheck.py tests/cases/*/`` pass on every case.
``gen_cases.py`` writes the same files on a second run, and the existing
subblocks of ``sadband`` and ``random`` are unchanged, because the new ones
draw from generators of their own. The ten bench runs took 1.8 s together
in Verilator in the mutant run without a mutant (``random`` 0.58 s). The
cases hold 2.5 MB. The gate-level runs of the longer ``random`` case were
not timed.

Clock gate and strip position assertions
----------------------------------------

Clock gating is part of the specification, so on 2026-12-20 we gave each
of the eight gates an assertion that its gated clock does not tick while
the unit is idle. Idle is taken from the start and done handshakes and
the fixed cycles in the section Clock gates of the microarchitecture,
never from the gate enable, and the check is off while the unit's
registered reset is low or ``scan_en`` is high. The few flops that
follow the handshakes run on the free clock and are read by the
assertions alone, like the refinement latency counter of the top level,
so synthesis removes them. ``interp_list`` also asserts the strip
position range behind mutant 28 on every row that returns from the
window (``data_valid``).

=================  ========  ===============================================
Module             Line      Check
=================  ========  ===============================================
``interp_list``    569       lane k reads positions min(k, 6) to k + 5,
                             so position 6 never takes 0 to 5 or 12 to 15
``interp_list``    590       no gated clock from the cycle after ``done``
                             to the next ``start``
``dmvr_bilinear``  174       the same, from the cycle after ``bil_last``
``dmvr_sad``       123       the same, from the third cycle after ``sad_last``
``dmvr_refine``    102       the same, from the cycle after ``done``
``bdof``           867       no gated clock while every started job has
                             sent its last beat, up to a ``start``
``cfg_regs``       86        no gated clock unless ``acc_valid`` is high or
                             an access or event came in the cycle before
=================  ========  ===============================================

The position bounds were first listed for every reachable ``lead_col``
(0 to 18 at LANES = 2, 0 to 19 at LANES = 3, all five moves) and then
checked by the bench runs at both widths.

``make synth`` before and after the edit wrote the same netlist, byte
for byte (SHA-256 ``3facaa58...cf51fb``), which also equals the
synthesis of commit ``93570da`` in the release build. The register
record gains 12 rows, the new flops, each ``removed`` as ``unused``.

Failing once
~~~~~~~~~~~~

Each assertion was seen to fail on a copy of the RTL outside the
checkout with one line changed. The bench was built as the
``bench-lanes3`` target builds it, at LANES = 2, and all ten runs were
started. Every copy failed in all ten runs on its own assertion, which
was also the first error of each run. The lines below come from the
workload run.

===============  ===================================================  ==========
Copy             Change                                               First at
===============  ===================================================  ==========
mutant 102       ``busy <= 1'b0`` after ``done`` held at 1 in list 0  591 ns
offset           list 1 ``off_x`` tied to 48 (three samples)          400 ns
bilinear         ``busy`` clear after ``half_last`` held at 1,        387 ns
                 list 0
SAD              ``busy`` clear after the last costs held at 1        389 ns
refinement       ``busy`` clear on ``finish_step[3]`` held at 1       395 ns
BDOF             ``busy`` left out of ``advance``                     45 ns
registers        ``busy_q`` held at 1                                 45 ns
===============  ===================================================  ==========

::

   [591000] %Error: interp_list.v:590: Assertion failed in weaver_dmvr_tb.dut.u_interp0: interpolation clock running while idle
   [400000] %Error: interp_list.v:569: Assertion failed in weaver_dmvr_tb.dut.u_interp1.g_position_check[3]: strip position outside the read
   [387000] %Error: dmvr_bilinear.v:174: Assertion failed in weaver_dmvr_tb.dut.u_bilinear0: search clock running while idle
   [389000] %Error: dmvr_sad.v:123: Assertion failed in weaver_dmvr_tb.dut.u_sad: SAD clock running while idle
   [395000] %Error: dmvr_refine.v:102: Assertion failed in weaver_dmvr_tb.dut.u_refine: refinement clock running while idle
   [45000] %Error: bdof.v:867: Assertion failed in weaver_dmvr_tb.dut.u_bdof: BDOF clock running while idle
   [45000] %Error: cfg_regs.v:86: Assertion failed in weaver_dmvr_tb.dut.u_cfg_regs: register clock running while idle

The simulator stops at the first error. With the limit raised to 40, the
offset copy fails for positions 3, 4, 5 and 6 on each of its first
rows (``g_position_check[6]`` at 400 ns too), because a move of -3 puts
``lead_col`` at -1. Mutant 28, applied by hand in the same way (the
compare of position 6 with column 5 inverted in list 1 only), passed all
ten runs, so no run reaches the values that it needs. The four-state reset
simulation of the RTL also stops on the mutant 102 copy
(``interpolation clock running while idle`` at 852.5 ns), and passes on
the checkout.

Function sign-off
~~~~~~~~~~~~~~~~~

``signoff run signoff/weaver_dmvr.toml --only
lock,design,bench,mutants,coverage -j 4 --out build/signoff/function``
on the edited tree took 5 min 42 s (bench 72 s, coverage 74 s, mutants
340 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        14 of 14 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 340 s
           note: survivor 28 (all): rtl/interp_list.v:280: 'pick[4*k +: 4] == c[3:0]' inverted ...
           note: survivor 102 (control): rtl/interp_list.v:114: u_interp0.busy stuck at 1 in 'busy <= 1'b0;' ...
   lines pass 99.615 % (at least 90), 1553 of 1559 covered
   branches pass 99.375 % (at least 90), 636 of 640 covered
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

==============  =============================  =============================
Figure          2026-12-19 (without)           2026-12-20 (with assertions)
==============  =============================  =============================
mutants, all    29 of 30, survivor 28          29 of 30, survivor 28
mutants,        19 of 20, survivor 102         19 of 20, survivor 102
control
lines           99.60% (1503/1509)             99.62% (1553/1559)
branches        99.34% (606/610)               99.38% (636/640)
==============  =============================  =============================

The new lines are all reached, and the open points are those listed
above. The scores and the survivors are those of 2026-12-19. The control
mutant proved equivalent in this run is 103 (the reset of
``u_interp1.take_top`` held off).

Mutant 102 is not caught because the mutant check never runs the RTL's
assertions. Its bench is built from ``mutated.v``, which Yosys writes
from its own reading of the RTL as one flat ``weaver_dmvr`` with every
mutant behind a select, and that module takes the place of the RTL top.
The file holds no ``assert`` and no ``$error`` (the RTL holds 23
assertions), and none of the new flops. The last run of mutant 102
(``test=random,seed=1``, ``+signoff_mutant=102``) ends in ``BENCH PASS``.
The bench and coverage checks compile the RTL itself and do see the
assertions. This holds for every assertion of the design, the older ones
included, so an RTL assertion can stop a bench run but can never catch a
mutant. We left it so. Mutant 102 stays a survivor that only the RTL
assertion sees, and mutant 28 stays a survivor that needs a strip
position no input reaches.

Left open:

* The bilinear and refinement gates close in the done cycle itself. The
  assertions allow one cycle more, as the table in the microarchitecture
  does.
* The register rule counts any access, while the gate opens the cycle
  after an access only for a CONTROL write.
* The position check covers only rows that return from the window, so
  the reset value of ``pick`` before the first interpolation is outside
  it.
* The gate assertions are off with ``scan_en`` high, and the gate-level
  runs carry no assertions.
* ``make bench-lanes3`` passed all ten runs with the assertions
  (``FIGURE cycles_per_subblock 261.0``). No layout, equivalence or
  gate-level run was made for this change, since the netlist is
  unchanged.

Release 1.1
-----------

``make function`` on commit ``62667f4`` (the release 1.1 RTL and
testbench, twelve bench runs, two of them lists of the new tests), 8
threads, took 4 min 18 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 256 s

==============  =============================  ==================================
Figure          release 1.0                    release 1.1
==============  =============================  ==================================
mutants, all    29 of 30, survivor 28          28 of 30, survivors 10 and 27
mutants,        19 of 20, survivor 102         18 of 20, survivors 101 and 104,
control                                        105 proved equivalent
lines           99.62%                         99.66%
branches        99.38%                         99.49%
==============  =============================  ==================================

The draw changes with the RTL, so the numbers name other mutants than in
release 1.0. Two of the four survivors are the old ones again.

* Mutant 27 (``interp_list.v:328``, ``pick[4*k +: 4] == c[3:0]``
  inverted) is old mutant 28. The clamp now ends at column sbW + 8, which
  only lowers the positions that a strip can hold, so the argument above
  still holds and no run reaches it. It stays a survivor.
* Mutant 104 (``interp_list.v:120``, ``busy`` held at 1 in list 0) is old
  mutant 102, caught only by the clock gate assertion.
* Mutant 10 (``dmvr_bilinear.v:75``, ``row_done`` held at 0 in
  ``last_read`` of list 1) removes ``bil_last`` of list 1. That signal
  feeds only the unit's busy flag, which holds the clock gate open, and
  the top-level assertion that both lists end together. No port shows it.
  Applied by hand to a copy of the RTL (``last_read`` of list 1 tied
  low), it stops ``test=workload`` and the first list of new tests with
  ``Assertion failed ... bilinear rows out of step``. Like mutant 104 it
  stays a survivor that only an RTL assertion sees.
* Mutant 101 (``interp_list.v:157``, the load of the shape registers of
  list 1 on ``start`` inverted) makes those registers load in every cycle
  except the start. They load from ``sb_w8`` and ``sb_h8``, which hold
  from the sequencer's start, at least five cycles before ``ref_done``,
  to ``ip_done``, so the registers hold the same value in every cycle the
  interpolation uses them. Applied by hand to the whole shape block of
  list 1, ``test=workload`` and both lists of new tests pass. No proof
  was made, so it stays a survivor.

Both bars pass with the survivors. ``make bench-lanes3`` runs all twenty
tests alone at LANES = 3.

Release 1.2
-----------

The release 1.2 RTL adds registers only. The whole sign-off of the
release 1.2 build (commit ``15e2206``, record run) gave::

   PASS  coverage     3 of 3 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 1054 s

==============  ==================================  ==================================
Figure          release 1.1                         release 1.2
==============  ==================================  ==================================
mutants, all    28 of 30, survivors 10 and 27       27 of 30, survivors 0, 10 and 26
mutants,        18 of 20, survivors 101 and 104,    18 of 20, survivors 101 and 104,
control         105 proved equivalent               105 proved equivalent
lines           99.66%                              99.68%
branches        99.49%                              99.63%
==============  ==================================  ==================================

Mutants 10, 101 and 104 are the release 1.1 ones, and mutant 26 is old
mutant 27 under a new number. Mutant 0 is new. It sets the reset value
of ``queue_older`` in ``bipred_out`` to 1 (the mutation sits on the
reset branch at line 205). The flag names the older of the two queue
entries and is read only while both are taken. After a reset both
entries are free, and a beat can only fill the second entry while the
first one is taken, so the beat that fills it always writes the flag
first. That is read from the RTL, and the sign-off's proof did not
clear it, so mutant 0 stays a survivor. To see that the flag itself matters, a scratch copy of the RTL counted
the cycles in which the output register took a beat from a full queue
(``random``: 1,249 with entry 0 older and 692 with entry 1), so a flag
held at 1 would reorder beats in every stalled run and the testbench's
sample compare would catch it. The testbench is locked for this release,
so no test was added for the mutants.

Survivors of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Five mutants survive the release 1.2 record run. None of them was
proved to change no output. Mutants 0, 26 and 101 are explained below by
reading the RTL and by hand-applied copies, which is weaker than a proof,
and mutants 10 and 104 are seen by RTL assertions that the mutant check
does not compile. The changes are those of ``mutants/mutants.csv`` in the
record run.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - What it changes
     - Why the locked testbench cannot see it
     - Checked by
   * - 0
     - ``bipred_out.v:205``, reset value of ``u_out.queue_older`` held
       at 1
     - The flag is read only while both pred queue entries are taken.
       Every reset leaves both free, and the second entry fills only
       while the first is taken, with a beat that writes the flag. No run
       can read the reset value before it is overwritten.
     - RTL read; in a scratch copy the output register took a beat
       from a full queue, where the flag decides, in 1,941 cycles of
       ``random``
   * - 26
     - ``interp_list.v:328``, compare of strip position 6 with read
       column 5 inverted in ``u_interp1.strip_next`` (release 1.0
       mutant 28, release 1.1 mutant 27)
     - The refined integer move is -2 to 2, so position 6 holds 6 to 11
       and a later column of the select chain always overrides the
       compare. The reset value 0 of ``pick`` lasts only until the
       first enabled clock, and that stale row is shifted out before
       use.
     - bounds listed for every ``lead_col`` at LANES = 2 and 3; the
       release 1.0 mutant applied by hand passed all ten runs; RTL
       position assertion
   * - 101
     - ``interp_list.v:157``, ``start`` inverted as the load condition
       of list 1's shape registers (``u_interp1.column_limit``), so they
       load in every cycle except the start
     - They load from ``sb_w8`` and ``sb_h8``, which the sequencer holds
       from its start, at least five cycles before ``ref_done``, to
       ``ip_done``. Every cycle that uses them holds the same value.
     - applied by hand in release 1.1, ``test=workload`` and both lists
       of new tests passed
   * - 10
     - ``dmvr_bilinear.v:75``, ``row_done`` held at 0 in ``last_read``
       of list 1, which removes ``bil_last`` of list 1
     - ``bil_last`` feeds only the busy flag behind the clock gate and
       the lockstep assertion. No port shows it.
     - RTL lockstep assertion (``bilinear rows out of step``)
   * - 104
     - ``interp_list.v:120``, ``busy`` held at 1 in list 0, so its clock
       gate stays open while idle
     - The registers behind the gate take stale reads and flush them
       before use. No port shows it.
     - RTL clock gate assertion, which fails in every run

Release 1.3
-----------

The clock gates change the RTL that the mutants are drawn from, so the
draw moved. The release 1.3 record run (``build/signoff/record``) caught
26 of the 30 mutants over all modules, exactly the bar, and 17 of the 20
in control logic (one more proved equivalent). Coverage is 99.79% of
lines and 99.18% of branches. The uncovered branches include the else
arms of the gate assertions' guard, since no testbench run raises
``scan_en``.

======  =====================================================  ==================================================
Mutant  Place and change                                       Why the locked testbench cannot see it
======  =====================================================  ==================================================
0       ``bipred_out.v:205``, ``u_out.queue_older`` stuck at   the reset value of the pred queue's age bit, as
        1                                                      in release 1.2
5       ``win_read.v:111``, bit 0 of ``words_q3`` stuck at 1   lets a stale bank word into ``rd_data`` only on
                                                               samples that no requester uses
11      ``dmvr_bilinear.v:75``, ``row_done`` stuck at 0 in     removes ``bil_last`` of list 1, which only the
        the ``last_read`` term                                 lockstep assertion reads, and keeps the unit's
                                                               gate open. No port changes (release 1.2
                                                               mutant 10)
26      ``interp_list.v:345``, a strip pick condition          the release 1.2 survivor 26, moved in the draw
        inverted
101     ``interp_list.v:159``, ``start`` inverted for          the release 1.2 survivor 101
        ``column_limit``
104     ``interp_list.v:122``, ``busy`` stuck at 1             the release 1.2 survivor 104, seen only by the
                                                               unit gate's RTL assertion
109     ``bdof.v:858``, the reset term of a block sums gate    the sums are loaded before they are read, so a
        stuck at 0                                             gate that skips their reset changes no output
======  =====================================================  ==================================================

Mutant 109 is the fault of review row P1. The mutant runs simulate the
RTL without assertions, so they cannot see it. The same fault on a
border gate is caught twice by ``make xcheck-test``: the four-state
bench's gate checker reports the closed gate in reset, and the gate's
hold assertion, which stays on through the reset, fires. The release
run did not try the block sums gate of mutant 109 itself, which was done
afterwards (below).

Mutant 11 is mutant 10 of releases 1.1 and 1.2 under a new number, on
the same term of list 1 (``u_bilinear1``). ``last_read`` feeds only
``read_last``, which ends as ``bil_last`` and clears the unit's
``busy``. The read schedule stops on its own terms, so list 1 still
reads the same rows. ``bil_last`` of list 1 goes only to the top-level
assertion that both lists end together, and with ``busy`` held at 1
after the first search the unit's clock gate stays open between
searches. The registers behind the gate then take stale window reads,
but each search refills them before its first valid output: the phases
load on ``start``, the first row of each group only primes the vertical
filter, and ``u_sad`` adds list 1's samples only in the cycles that
list 0's ``bil_valid`` marks. No port shows the fault, so we take
mutant 11 to be equivalent at the ports and no escape, and no
testbench test can catch it. Only the RTL assertions see it, and the
mutant runs leave them out. This rests on reading the RTL and on the
runs below, not on a proof, and the sign-off's proof did not clear it,
so it stays a survivor.

We applied it by hand to a copy of the RTL under ``build/``
(``last_read`` of list 1 without ``row_done``) and ran the twelve
sign-off runs at 832 ps with the testbench built three ways:

==============================  ======================================================
Testbench build                 Result on the mutant copy
==============================  ======================================================
with the RTL assertions         all twelve runs stop at the end of the first search,
                                on the assertion ``bilinear rows out of step``
without assertions              all twelve runs end with ``BENCH PASS``
without assertions, every       every output equals that of the frozen RTL at every
output written at each          core clock edge of all twelve runs (638,632 edges)
``core_clk`` edge
==============================  ======================================================

The third build used a copy of the testbench under ``build/`` with the
outputs written to a file. Two seeds of the ``random`` run gave files
that first differ at the 48th edge, so the comparison can fail. Without
assertions the testbench's own register port assertion is off too.

For mutant 109 we made a copy of the RTL under ``build/`` with line 858
of ``bdof.v`` changed for block 1 alone, so that ``block_enable`` of
``g_block[1]`` lacks ``!rst_n_q`` as in the mutant run, and ran the
gated four-state bench on it::

  make xcheck-rtl SIM_RTL="<the 18 files of the copy>" SIM_BUILD=$PWD/build/mutant109/sim SIM_THREADS=2

The same target passes on the frozen RTL. On the copy it fails with two
errors, both from the gate checker on the block 1 sums gate, one in
each core reset of the bench:

::

   XCHECK FAIL at 6.500 ns: clock gate xcheck_tb.dut.u_bdof.g_block[1].u_sums_gate.u_icg.u_gate_reset_check has enable 0 during the core reset
   XCHECK FAIL at 1883.500 ns: clock gate xcheck_tb.dut.u_bdof.g_block[1].u_sums_gate.u_icg.u_gate_reset_check has enable 0 during the core reset

The block sums' hold assertion (``BDOF block sums change behind their
closed gate``) fired ten times, from 1880.5 to 1889.5 ns, all in the
idle reset of the R9 case, where the sums held the traffic's values. It
stayed quiet in the power-up reset. There the enable is unknown for
the first cycles, the simulator lets the unknown clock edges load the
sums with zero, and the closed gate then holds the zero that the reset
wants. So the four-state RTL run sees this fault with the gate checker
in both resets and with the assertion in the second only. The mutant
check runs neither the assertions nor the four-state bench, so mutant
109 stays a survivor of that check.

A further set of gates, on the sequencer's command register and FIFO
entries, the window writers and the output tile buffer, was tried and
left out. Its draw took the reset term of the tile gate
(``'!rst_n_q' stuck at 0`` in ``u_out.tile_enable``), which survived as
well, and the check fell to 25 of 30 (``runs/release_1_3.rst``, section
Gates chosen).

Release 1.4
-----------

Release 1.4 adds the counter freeze (CONTROL bit 2) and ID revision 3 as
patches in ``eco/``. The testbench is the locked one with
``eco/bench.patch``, which reads revision 3 in every run and adds the
``freeze``, ``freeze_clear`` and ``freeze_reset`` tests at the end of the
second list of new tests (`Testbench <../tb/README.rst>`_, section
Release 1.4 bench). The runs below are of commit ``c7b0ae8``, whose bench
is that of ``286cd76``.

==============================  =====================================================
Run                             Command
==============================  =====================================================
bench, LANES = 2                ``signoff run signoff/weaver_dmvr_eco.toml --only
                                lock,design,bench -j 3 --out build/signoff/eco_bench``
bench, LANES = 3                ``make eco-bench-lanes3 JOBS=3``
mutants and coverage            ``signoff run signoff/weaver_dmvr_eco.toml --only
                                lock,design,bench,mutants,coverage -j 3 --out
                                build/signoff/eco_function``
==============================  =====================================================

The bench passed 16 of 16 items at LANES = 2, and all twenty-three runs
passed at LANES = 3. The throughput figures are those of release 1.3::

   figures: bench_cycles_per_subblock=310 bench_cycles_per_subblock_16x8=198.8 bench_cycles_per_subblock_8x16=170 bench_cycles_per_cu_8x8=81
   FIGURE cycles_per_subblock 263.0
   FIGURE cycles_per_subblock_16x8 167.8
   FIGURE cycles_per_subblock_8x16 147.0
   FIGURE cycles_per_cu_8x8 76.0
   LANES = 3, release 1.4: all runs pass

========================  ===============  ===============
Figure                    LANES = 2        LANES = 3
========================  ===============  ===============
16x16, cycles a subblock  310              263
16x8, cycles a subblock   198.8            167.8
8x16, cycles a subblock   170.0            147.0
8x8, cycles a CU          81.0             76.0
========================  ===============  ===============

The twelve LANES = 2 runs took 4.3 s of simulation together, 1.5 s of it
in the list that holds the freeze tests. The three freeze tests took
0.16, 0.12 and 0.11 s alone with the same binary, and the list without
them 1.16 s.

The ``design`` check fails in all three sign-off runs on one item, ``1
named files do not exist: tools/eco.mk``. ``eco/design.json`` names that
file as the ECO's flow configuration, and this branch does not have it.
It is outside the testbench, and the other checks of these runs went on
and passed. So none of these runs is a clean pass of ``--only
lock,design,bench`` until the ECO flow adds the file.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

::

   PASS  coverage     3 of 3 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 861 s
   lines 99.79 % (at least 90), 1904 of 1908 covered
   branches 99.18 % (at least 90), 847 of 854 covered
   all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

A first run of the same command with only the ID change in the bench
patch (``build/signoff/eco_baseline``) drew the same mutants and gave the
same scores, survivors and uncovered points. The ECO's own mutant in the
draw, 105 (``!freeze`` inverted in the next value of SUBBLOCKS), is caught
by ``misframe``, the first run the check tries, so the check does not
record which other runs catch it. The control mutant proved equivalent is
106 (the reset of ``u_interp1.take_top`` held off). Release 1.3's
survivor 109 is 110 in this draw, and the other survivors keep their
numbers.

========  ==========================================  ==================================================
Mutant    Place and change                            Why no test at the ports can see it
========  ==========================================  ==================================================
0         ``bipred_out.v:205``, reset value of        The flag is read only while both pred queue
          ``u_out.queue_older`` at 1                  entries are taken, and after every reset the
                                                      second entry fills only through a beat that
                                                      writes the flag first.
5         ``win_read.v:111``, bit 0 of                A two-word read then also passes the third bank
          ``u_win_read1.words_q3`` at 1               word, which holds older data, into ``rd_data``
                                                      in a place that the requester never uses. A
                                                      zero count only occurs in reset, where the
                                                      rotation gives zero.
11        ``dmvr_bilinear.v:75``, ``row_done`` at 0   Removes ``bil_last`` of list 1, which feeds only
          in ``u_bilinear1.last_read``                the busy flag behind the clock gate and the
                                                      lockstep assertion, which the mutant check
                                                      does not compile.
26        ``interp_list.v:345``, a strip pick         Position 6 of a strip holds 6 to 11 for every
          compare inverted in ``u_interp1``           refined move, so a later column always overrides
                                                      the compare (release 1.0 analysis).
101       ``interp_list.v:159``, ``start`` inverted   The shape registers load from values that the
          for ``u_interp1.column_limit``              sequencer holds over every cycle that uses them.
104       ``interp_list.v:122``, ``u_interp0.busy``   Holds the list's clock gate open. Only the gate's
          held at 1                                   RTL assertion sees it.
110       ``bdof.v:858``, reset term of the block     The block sums are loaded before they are read,
          sums gate of ``g_block[1]`` held at 0       also after a reset in mid-block.
========  ==========================================  ==================================================

We read each survivor's place in the patched RTL again. None lies in the
freeze logic, and none changes a port in a way that the interface lets
the bench provoke, so no test was added for them. These are readings of
the RTL, not proofs.

The four uncovered lines and seven uncovered branches are those of
release 1.3: the two arms of the BDOF stall replay at ``bdof.v:336``, and
the else arms of the gate assertions' guard at ``bdof.v:877`` and
``1033``, ``cfg_regs.v:161``, ``dmvr_sad.v:241`` and
``interp_list.v:569``, which need ``scan_en`` high. The freeze lines of
``cfg_regs.v`` are all reached.

The new checks failing on bad RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven faults were planted in a copy of the patched ``cfg_regs.v`` under
``build/``, one at a time by a plusarg, and the three freeze tests were
run at LANES = 2 and 0.832 ns with seed 1. The copy without a fault
passed all three.

=====  =============================================  ==============  ==========================================================
Fault  Change                                         Tests failed    First error
=====  =============================================  ==============  ==========================================================
1      counters read freeze one cycle late            all three       ``freeze, first read, STALL_CYCLES: read 569, expected
                                                                      568``
2      counters read freeze one cycle early           all three       ``freeze, first read, STALL_CYCLES: read 567, expected
                                                                      568``
3      core reset leaves freeze as it is              freeze_reset    ``CONTROL in the first cfg_clk cycle after a core reset
                                                                      while frozen: read 00000005``
4      counter clear ignored while frozen             freeze_clear    ``freeze_clear, cleared while frozen, SUBBLOCKS: read 3,
                                                                      expected 0``
5      EARLY_EXITS counts while frozen                freeze,         ``freeze, eight subblocks later, EARLY_EXITS: read 7, 0
                                                      freeze_clear    when first read frozen``
6      BUSY_CYCLES counts while frozen                all three       ``freeze, first read, BUSY_CYCLES: read 2061, bench
                                                                      counted 1872 with a slack of 12``
7      ID reads revision 2                            all three       ``ID, revision 3: read 574d0002``
=====  =============================================  ==============  ==========================================================

Faults 1 and 2 move the freeze by one cycle at both of its ends and are
caught by the exact STALL_CYCLES compare. Fault 5 first went through
``freeze`` on the sadband case, where no early exit fell in the freeze,
so that test now runs subblocks 40 to 80 of the random case, which hold a
run of early exits.

The serving cycle came seven core cycles after the registering
``cfg_clk`` edge in every freeze test at LANES = 2 and 3. An earlier
version of the bench took that edge as the one that registers the
request for the crossing. It failed ``freeze_reset`` once by one stall
cycle, on a read whose first ``cfg_clk`` edge came 8 ps before a
``core_clk`` edge. The request passes a second ``cfg_clk`` register
before the synchronizer, so a phase wrap between the two edges adds a
core cycle. The interface fixes no latency, so this is no disagreement
with it. Timed accesses now start only where the next four ``cfg_clk``
edges see no wrap.

Also run: the three tests alone with seeds 2 and 3 and ``+cfg_offset_ns``
1.37, 2.9 and 0.61, and at the 1.0 ns period with seed 1, all passing;
and each freeze test printed the same lines alone as in the sign-off
list.

Not run or left open:

* A configuration reset that clears freeze was not planted, because the
  bit is in the core domain and no copy with that fault was made. The
  configuration reset checks pass on the RTL only.
* The exact compare rests on writes being served as many core cycles
  after their first ``cfg_clk`` edge as reads. The bounds of ``freeze``
  hold without it.
* BUSY_CYCLES is checked within a slack and EARLY_EXITS only against an
  upper bound, as in the release 1.3 runs.
* No gate-level or four-state run of the freeze tests was made.
