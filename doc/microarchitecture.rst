Microarchitecture
=================

This page fixes the signals between the units of ``weaver_dmvr`` and the
cycle on which each one is valid. The top level (``rtl/weaver_dmvr.v``)
instantiates every unit and holds no logic beyond wiring, one AND gate
for the search start and its assertions. Every name below is a wire of the top level.

All units run on ``core_clk`` except the ``cfg_clk`` half of
``cfg_bridge``. Each unit takes the synchronized core reset ``rst_n``
(active low) and registers it once before use, so that no reset net fans
out across the die. Every flop resets synchronously. A unit with a clock
gate instantiates ``clock_gate`` once for the unit, with an enable that is
high while the unit works or while its registered reset is asserted, and
with the test enable on ``scan_en``. A few register groups that load
rarely have a gate of their own, and the memory wrappers and ``win_read``
gate single register groups and the macro clocks on their own enables
(see Clock gates).

Cycle numbering: a signal "in cycle t" is the value that a flop samples
at the end of cycle t. Pulses are one cycle long.

Subblock flow
-------------

#. ``win_write`` (one per list) registers each word at the port, fills a
   free window slot (``win_free0``, ``win_free1``) and pulses ``wr_done``
   with the slot and the window's shape flags (``wr_done_shape``,
   ``{w8, h8}``) when the window is complete. The flags of the first word
   set the window's length.
#. ``weaver_seq`` pulses ``srch_start`` when a command is pending, both
   lists have a full window in the next slot, the next prediction slot is
   free, ``mv_full`` is low and no search or interpolation is running.
   The descriptor (``sb_*``) is then held until ``ip_done0``. In the
   cycle after ``srch_start`` it compares both windows' shape flags with
   the subblock's shape and pulses ``shape_error`` on a difference.
#. For a searched subblock (``srch_search`` high, every shape but the
   8x8 CU) the two ``dmvr_bilinear`` units read their window rows in
   lockstep, ``dmvr_sad`` accumulates the 25 costs and ``dmvr_refine``
   pulses ``ref_done`` with the offset. The search always runs its full
   schedule for the shape, also for a CU without DMVR. For an 8x8 CU
   only ``dmvr_refine`` starts, with ``forced`` high, and pulses
   ``ref_done`` five cycles later with a zero offset, BDOF off and no
   early exit.
#. The two ``interp_list`` units start on ``ref_done`` and write their
   prediction slot, then pulse ``ip_done0``/``ip_done1`` together.
   ``weaver_seq`` then frees the window slot and marks the prediction
   slot full.
#. ``weaver_seq`` pulses ``bdof_start`` for the oldest full prediction
   slot. ``bdof`` reads both prediction buffers and the border
   registers, and pulses ``bdof_free`` once it needs neither. Its beats
   go to ``bipred_out``, which drives ``pred_*``.
#. ``weaver_seq`` pushes the ``mv_data`` beat of a subblock on
   ``ref_done``.

Search and interpolation of one subblock use the window read ports back
to back. BDOF and output of the previous subblock run beside them.

Window slots and prediction slots
---------------------------------

There are two window slots (per list) and two prediction slots. Both are
used in order 0, 1, 0, 1. A window slot is free again after ``ip_done0``
of the subblock that used it, and a prediction slot after its
``bdof_free``.

Window banks
------------

Window word ``i = 5r + w`` (row ``r`` 0 to sbH + 10, word ``w`` 0 to 4)
of slot ``s`` is stored in bank ``i mod 3`` at address
``64*s + floor(i/3)``. An 8-wide window has four words a row, so there
``i = 4r + w``. Word bit 63 flags the first word of a window, bits 62
and 61 of that word give its shape, and bits 59:0 hold six samples,
sample 0 in bits 9:0. The whole 64-bit word is written.

``win_bank`` and ``pred_bank`` wrap one ``fakeregfile_128x64`` each and
own a register on every macro input and on the read data:

* write: ``we``, ``waddr``, ``wdata`` in cycle t are written by the
  macro at the end of cycle t+1;
* read: ``re``, ``raddr`` in cycle t give ``rdata`` in cycle t+3.

``win_write`` drives the three banks of its list through ``bw_en[b]``,
``bw_addr[7b+6:7b]`` and ``bw_data[64b+63:64b]``.

The macro's Liberty charges an internal energy on every edge of ``rclk``
and ``wclk``, also with the port disabled, so each wrapper runs both macro
clocks through clock gates. ``u_read_gate`` drives ``rclk`` and opens on
``re_q``, and ``u_write_gate`` drives ``wclk`` and opens on ``we_q``. These
are the enables that the macro samples on the same edge, so a port is
clocked exactly when it reads or writes. The wrapper's registers are gated
too: the write address and data load only with ``we``
(``u_write_input_gate``), the read address only with ``re``
(``u_read_input_gate``) and the read data only with ``read_valid_q``
(``u_read_data_gate``). The address and data registers therefore keep the
last access's values between accesses instead of following the inputs,
which the macro ignores while its enable is low. Each gated register
takes its input on every edge of its gated clock, so synthesis builds no
hold mux behind the gate. The wrappers have no reset, so none of their
gates carries a reset term. ``scan_en`` reaches all five gates through
the wrapper's ``test_enable`` input.

Every enable of these gates comes from a register: ``we`` from
``write_bank_q`` of ``win_write`` (window banks) or ``pw_en`` of
``interp_list`` (prediction buffers), ``re`` from ``win_read`` below or
``pr_en`` of ``bdof``, and ``re_q``, ``we_q`` and ``read_valid_q`` from the
wrapper itself. No input port of the block reaches one.

Window read port (``win_read``, one per list)
---------------------------------------------

A requester drives ``req``, ``slot``, ``row`` (window row 0 to 26) and
``word`` (0 to 4) from registers. ``win_read`` returns ``rd_valid`` and
``rd_data`` exactly four cycles after the request, with window row
``row``, columns ``6*word + j`` in ``rd_data[10j+9:10j]`` for j = 0 to
17. Columns past the row's end belong to the next row and are not used.
The input ``narrow`` (``sb_w8``) selects four words a row for the row's
first address. The search
(``srch_*``) and the interpolation (``ip_*``) never request in the same
cycle, and ``win_read`` asserts that.

A read enables only the banks that hold the words its requester uses.
The search filters columns 3 to 15 of a word 0 read and 5 to 17 of a word
1 read, so every search read needs all three words. The two reads of a
16-wide search row cover window words 0 to 3, and the single read of an
8-wide row covers words 0 to 2. The interpolation sends ``ip_words``
(``ird_words0``, ``ird_words1``) with each request, the number of words
from ``word`` on that hold the strip's LANES + 7 columns after the clamp.
A strip that starts at column ``c`` of a word starting at column ``6w``
ends at position ``c - 6w + LANES + 6`` of the read, so at LANES = 2 it
fits in two words for ``c - 6w`` from 0 to 3 and needs three for 4 and 5.
For example, a strip starting at column 9 reads word 1 and uses
positions 3 to 11, which are words 1 and 2 of the window. Two banks
therefore suffice in four of the six column phases at LANES = 2 and in
three of six at LANES = 3. ``br_en`` is ``req`` on the banks of the first
``words`` words from the first bank on, with three words for a search.

The word count travels with the rotation select, and the rotation
passes zero for every word past the count. A bank that was not read
still holds an older word, which must not reach ``rd_data``. On every
column that a requester uses, ``rd_data`` is the same as with all three
banks read. ``rd_data`` loads through ``u_read_data_gate`` on
``request_q3``, when the read data arrive, and in reset. The count resets
to zero, so the rotation gives zero from the reset up to the first read,
the value that ``rd_data`` took in reset.

Descriptor (``weaver_seq`` to the datapath)
-------------------------------------------

=================  =====  ==========================================
Signal             Width  Meaning
=================  =====  ==========================================
``sb_win_slot``    1      window slot of the subblock
``sb_pred_slot``   1      prediction slot it will write
``sb_mv0_x/y``     18     list 0 merge vector, 1/16 sample, signed
``sb_mv1_x/y``     18     list 1 merge vector
``sb_dmvr_en``     1      DMVR enabled for the CU
``sb_bdof_en``     1      BDOF enabled for the CU
``sb_hpel_idx``    1      half-sample interpolation filter index
``sb_tag``         14     ``{subblock index[5:0], CU tag[7:0]}``
``sb_w8``          1      the subblock is 8 wide
``sb_h8``          1      the subblock is 8 tall
``srch_search``    1      the subblock is searched (not an 8x8 CU)
=================  =====  ==========================================

``sb_w8``, ``sb_h8`` and ``srch_search`` are registered at the start and
held to the next one. The bilinear and SAD units start on
``srch_start && srch_search``, and ``dmvr_refine`` on ``srch_start`` with
``forced = !srch_search``.

Search outputs
--------------

``sad_last`` pulses in the cycle when the last bilinear row pair of the
subblock enters ``dmvr_sad``. ``ref_done`` pulses with ``ref_dx`` and
``ref_dy`` (list 0 offset in 1/16 sample, 7-bit signed, zero without
DMVR), ``ref_bdof_en`` (the subblock's BDOF enable, already including
``sb_bdof_en``) and ``ref_early_exit``. These hold until the next
``srch_start``. The first interpolation read request of list 0
(``ird_req0``) comes at most 12 cycles after ``sad_last``; the top level
asserts it.

Between the search units, ``bil_data0``/``bil_data1`` carry half a
bilinear row a cycle (12 samples of 10 bits per list) with ``bil_valid``
and ``bil_last``, and ``sad_list`` carries the 25 costs of 17 bits.
``sad_valid`` pulses once for each final dy row, five times, two cycles
apart, or one cycle apart for an 8-wide subblock, whose bilinear rows
take one read each. Their timing belongs to the search units. In the
built design ``ref_done`` comes 8 cycles after ``sad_last``, and the
search takes 102 cycles from ``srch_start`` to ``sad_last`` for 16x16 and
54 for 16x8 and 8x16. The top level asserts both lengths and the
forced result's five cycles.

Interpolation outputs
---------------------

Each ``interp_list`` writes its prediction buffer through ``pw_en``,
``pw_addr`` and ``pw_data``, at most one word a cycle. Word address
``64*p + 4*x + q`` of slot ``p`` holds column ``x`` (0 to sbW - 1), rows
``4q`` to ``4q+3`` (``q`` from 0 to sbH/4 - 1), with row ``4q+k`` in bits
``16k+15:16k``. Each sample is stored as its intermediate value less
8192, in 16-bit two's complement. ``ip_done`` pulses in the cycle after
the last write.

The refined vector is the merge vector plus the offset (list 0) or minus
it (list 1), saturated at the 18-bit limits as the standard clips it. The
first read request comes two cycles after ``ref_done``, so the
refinement latency from ``sad_last`` to ``ird_req0`` is 10 cycles against
the budget of 12. An interpolation reads ceil(sbW / LANES) strips of
sbH + 7 rows, one row a cycle, and takes the cycles below from
``ref_done`` to ``ip_done``.

=======  ========================  ========================
Shape    LANES = 2                 LANES = 3
=======  ========================  ========================
16x16    184 reads, 198 cycles     138 reads, 151 cycles
16x8     120 reads, 134 cycles     90 reads, 103 cycles
8x16     92 reads, 106 cycles      69 reads, 83 cycles
8x8      60 reads, 74 cycles       45 reads, 59 cycles
=======  ========================  ========================

The cycles were counted from ``ref_done`` to ``ip_done`` in the four
workload runs at each LANES. Each count is the number of reads plus 14,
or 13 where the last strip ends on its first lane (16x16 and 16x8 at
LANES = 3).

Each lane filters a row in three registered steps a pass: the eight
products, four partial sums (taps 0 to 2, tap 3, tap 4 and taps 5 to 7)
and the result, which enters the history of horizontal results or the
column word. A word of four rows is therefore complete seven cycles after
the read data of its last row (steps 10, 14, 18 and 22 of a strip), and
lane k writes it k cycles after that. We register the products because
a product, from the coefficient flop through the digit decode, the
partial-product tree and the carry network, is about as deep as a
partial sum or the four-operand result, so the three steps come out
even. The coefficients are selected from the phase into registers of
each lane, so that no coefficient flop drives more than one lane. They
hold from the second cycle after ``ref_done``, well before the first
row reaches the lanes.

================================  ===============  ===============  ==================================
Register                          Module           Width            Purpose
================================  ===============  ===============  ==================================
``coef_h``, ``coef_v``            ``interp_list``  32 a lane each   packed coefficients of the job's
                                                                    horizontal and vertical phase,
                                                                    one copy per lane
``h_product0`` to ``h_product7``  ``interp_lane``  11 to 17, 112    the eight products of the
                                                   in all           horizontal filter, on the row in
                                                                    ``taps``
``v_product0`` to ``v_product7``  ``interp_lane``  17 to 23, 160    the eight products of the vertical
                                                   in all           filter, on the last eight
                                                                    horizontal results
================================  ===============  ===============  ==================================

Every product register is as wide as the product of its fields, so the
partial sums that follow are exact. All of them reset with the unit's
registered reset.

The border samples are kept two slots deep in ``interp_list``.
``border_data`` shows slot ``border_slot`` (driven by ``bdof``) as 64
samples of 16 bits, stored like the prediction buffer: entries 0 to 15
are column -1 rows 0 to 15, 16 to 31 column 16 rows 0 to 15, 32 to 47
row -1 columns 0 to 15 and 48 to 63 row 16 columns 0 to 15. A narrow
subblock keeps column sbW in the entries of column 16 and row sbH in
those of row 16, and fills only the first sbH or sbW entries of each
side.

BDOF and output
---------------

``bdof_start`` pulses with ``bdof_slot``, ``bdof_en`` (the subblock's
BDOF enable), ``bdof_tag``, ``bdof_w8`` and ``bdof_h8``, held until
``bdof_free``. ``bdof`` reads both prediction buffers at one address
(``pr_en``, ``pr_addr``; data in cycle t+3). It works through the
subblock in halves of eight columns (one half when 8 wide), four rows a
step, and hands ``bipred_out`` one column of four sums a beat with
valid/ready: ``o_sum`` (four 18-bit signed sums of the two intermediates
and the BDOF offset, the first in bits 17:0), ``o_column``, ``o_step``
(step q holding rows 4q-1 to 4q+2), ``o_tag``, ``o_last`` and
``o_final``. The final step (4, or 2 when 8 tall) reads no prediction
word and holds row sbH - 1 alone, and ``o_final`` marks its beats. The
right neighbour column of an 8-wide subblock and the bottom neighbour row
of an 8-tall one come from the border registers. ``bipred_out`` rounds and clips the sums to 10
bits, turns four columns into row beats through a 4x4 buffer and sends
them through an output register with a queue behind it. A stall
on ``pred_ready`` stops ``bdof`` through its clock gate, and the
prediction-buffer reads in flight are issued again before it restarts.
With ``pred_ready`` high a subblock takes, from ``bdof_start`` to its
last beat, 230 cycles with BDOF and 120 without for 16x16, 142 and 76
for 16x8, 110 and 60 for 8x16, and 40 for an 8x8 CU, which never has
BDOF. A count of these intervals in the workload runs at LANES = 2 and
3 gave 230, 142, 76, 110 and 40. Those runs have no 16x16 or 8x16 subblock
without BDOF, so 120 and 60 follow from the pipeline and were not counted.

The per-sample terms of ``bdof`` pass two registers on their way to the
block sums. After the lane stage (gradients and levels of four rows),
the partial register holds for the sums pass the sums of rows 4q-1 and
4q and of rows 4q+1 and 4q+2 for each of the five terms, and for the
output pass the two flow products and the level of each row. The term
register then adds the two halves, or the level and the x product, and
doubles the edge columns. The cut leaves about the same depth on either
side: the row select, the magnitudes, the signed differences and one add
ahead of it, and one add, the doubling and the pass select behind it.
The context, the double flag and the block controls go along with the
partial register, so the accumulators still see only flops on their
selects. The output pass takes the flows of its rows from two registers
of the lane stage, selected from the centre context, so that its
products also start from flops.

=======================  =====  ====================================================
Register (``bdof``)      Width  Purpose
=======================  =====  ====================================================
``lane_flow_upper``      10     {vy, vx} of the block of row 4q-1, for the output
                                pass
``lane_flow_lower``      10     {vy, vx} of the block of rows 4q to 4q+2
``partial``              200    sums pass: row-pair sums of the five terms (bits
                                143:0); output pass: x products, y products and
                                levels of four rows
``partial_ctx``          17     context of the partial stage
``partial_double``       1      the column repeats its neighbour (column -1 or sbW)
``partial_block_load``   4      accumulators to load with the term, passed on to
                                ``block_load``
``partial_block_add``    4      accumulators to add the term to, passed on to
                                ``block_add``
``partial_block_upper``  4      accumulators to add the upper sums to, passed on
                                to ``block_upper``
=======================  =====  ====================================================

The partial stage counts as busy for the clock gate like every other
stage. A stall freezes it with the rest of the gated pipeline. The
replay covers only the four reads in flight, which lie ahead of the
capture of the read data, so the partial stage needs nothing of its own
there. Because the flows are read three stages ahead of the term
register, a block's flow must be derived at least seven column positions
(of 11 a step, 10 when 8 wide) before its first reader. The closest pair
is 17 positions apart: block row 1 of a 16x8 subblock, derived in the
last step of the sums pass and first read in step 1 of the output pass.

``bipred_out`` keeps a two-entry FIFO for ``mv_data``, filled by
``mv_push``/``mv_push_data``; ``mv_full`` is registered and high when
both entries are taken. ``sb_done`` pulses one cycle after the last beat
of a subblock leaves on ``pred_*``, and ``stall`` is high one cycle after
a cycle in which a valid output beat on ``pred_*`` or ``mv_*`` was not
taken. Both are registered.

Port stages
-----------

Every ``core_clk`` input port ends at a register and a ready flop, and
every ready input reaches only the registers of its own output stage.
Every output port is driven by a flop. The registers that the port
stages add to the units are listed below. Like every other register they
reset synchronously from their unit's ``rst_n_q``.

==============  =================  ======  ================================================
Module          Register           Width   Purpose
==============  =================  ======  ================================================
``win_write``   ``port_ready_q``   1       drives ``win0_ready`` or ``win1_ready``
``win_write``   ``word_valid``     1       the input register holds a word
``win_write``   ``word_data``      64      window word taken from the port
``weaver_seq``  ``command``        89      bits 88:0 of the command taken from the port
``weaver_seq``  ``command_valid``  1       the input register holds a command
``bipred_out``  ``queue_data``     2 x 60  pred beats waiting behind the output register
``bipred_out``  ``queue_last``     2       last-beat marks of the waiting beats
``bipred_out``  ``queue_valid``    2       the queue entries that are taken
``bipred_out``  ``queue_older``    1       the entry that came first while both are taken
``bipred_out``  ``room``           1       the tile reads may send a beat
==============  =================  ======  ================================================

The queue replaced the single skid register of ``bipred_out``
(``skid_valid``, ``skid_data``, ``skid_last``).

Window input register
~~~~~~~~~~~~~~~~~~~~~

``win_write`` takes each word into ``word_data``, and the framing, the
slot logic and the bank write registers work on that register. The port
ready ``port_ready_q`` is high in a cycle in which the register is empty
or the writer takes its word, so a stream passes at one word a cycle and
the register never has to hold two words. We compute it one cycle ahead
from the writer's own ready (``ready_next``) and the register's next
valid, with ``win0_valid`` or ``win1_valid`` entering last. A word
reaches the banks, and the window's ``wr_done``, one cycle later than
without the register. While both slots are full the writer still takes
one word, which waits in ``word_data``. ``port_ready_q`` loads the unit
reset ahead of ``rst_n_q``, as ``cmd_ready`` does, so it is low from the
first cycle of a reset and rises one cycle after ``rst_n_q``, when the
register and the writer are out of reset.

Command input register
~~~~~~~~~~~~~~~~~~~~~~

``weaver_seq`` takes a command into ``command`` and moves it into the
FIFO in the next cycle. The size codes are rewritten and the size error
is flagged on the way from the register to the FIFO. The register counts
as one of the two FIFO places: ``cmd_ready`` is high in the next cycle
only if the FIFO and the register will then hold fewer than two
commands. The register therefore always empties in the cycle after it
loads, and the block never holds more than two commands. Note that the
testbench depends on this count. Its core reset runs restart the command
stream at the first command that the block has not taken, and with a
third place the second restart of ``core_reset`` found no command left.

Pred output stage
~~~~~~~~~~~~~~~~~

The output register (``pred_valid``, ``out_data``, ``out_last``) loads
when it is empty or ``pred_ready`` is high. Behind it a two-entry queue
takes the beats that the tile reads send while the port is stalled. A
beat joins the free entry (entry 0 when both are free) and leaves from
the older one. A free entry loads the read beat in every cycle, so
``pred_ready`` reaches only the output register, the queue's valid bits
and the event registers ``sb_done`` and ``stall``.

The tile reads run on the registered ``room`` flag. It is worked out
without ``pred_ready``, as if the beat on the port were not taken, so it
is low in the cycle after both entries are taken, or after one is taken
and a beat is read. While beats stream the queue stays empty and
``room`` stays high, so a beat leaves every cycle, in the cycle after
its tile read. After a stall the two queued beats cover the cycles until the
tile reads restart, and the port sees no gap. The lookahead of
``i_ready``, which lets a column of the next tile come in the cycle when
its row is read, also uses ``room``, so the BDOF handshake does not see
``pred_ready``.

Vector queue
~~~~~~~~~~~~

``mv_valid`` and ``mv_data`` are the head of a two-entry queue and
``mv_second`` the entry behind it. A free second entry loads
``mv_push_data`` in every cycle. The valid bits and ``mv_full`` for the
next cycle are worked out with the head open (empty or ``mv_ready``
high) and closed, and ``mv_ready`` picks one, so it reaches only the
queue's own registers and ``stall``. ``mv_full`` is the registered
ready that the sequencer sees.

Clock gates
-----------

A gated unit works from its start until a fixed cycle after its done
pulse, both given in the table. From that cycle up to the cycle before
its next start the unit is idle, and its gated clock must not tick. The
gate is open while the unit's registered reset is low, and ``scan_en``
opens every gate. Each unit asserts this rule in simulation.

=================  ===========================  ===========================================
Unit               Start                        Idle from
=================  ===========================  ===========================================
``dmvr_bilinear``  ``srch_start`` of a          the cycle after ``bil_last``
                   searched subblock
``dmvr_sad``       ``srch_start`` of a          the third cycle after ``sad_last``
                   searched subblock
``dmvr_refine``    ``srch_start``               the cycle after ``ref_done``
``interp_list``    ``ref_done``                 the cycle after ``ip_done0`` (``ip_done1``)
``bdof``           ``bdof_start``               the cycle after the last beat (``bo_valid``
                                                with ``bo_last``) of every started subblock
``cfg_regs``       ``acc_valid``, or the cycle  the second cycle after the last access or
                   after an event input         event
=================  ===========================  ===========================================

The SAD unit stays open two cycles past ``sad_last`` because its last
row of costs leaves then. BDOF may take the next subblock before the
previous one has left, so it is idle only when every started subblock
has sent its last beat. The events of ``cfg_regs`` include ``busy`` of
the sequencer, so its gate is open whenever the block has work.

The memory wrappers and the window read ports gate register groups and
the macro clocks on their own enables, listed below for each instance of
``win_bank``, ``pred_bank`` and ``win_read``. The gated clocks run from
``core_clk``. Each register gate carries an assertion, checked at every
free clock edge on which the enable wire of the gate is low,
that the group's next value in load-enable form equals its present value. For the write inputs that
is ``we ? {waddr, wdata} : {waddr_q, wdata_q}``, and for ``rd_data`` the
rotation. A gate that opened a cycle late would fire it. The macro port
gates need no assertion, because the macro does nothing on an edge with
its enable low.

=============  ========================  ===================  ================  ========================  ==============
Module         Instance                  Gated clock          Enable            Group                     Reset term
=============  ========================  ===================  ================  ========================  ==============
both wrappers  ``u_read_gate``           ``read_clk``         ``re_q``          macro ``rclk``            none
both wrappers  ``u_write_gate``          ``write_clk``        ``we_q``          macro ``wclk``            none
both wrappers  ``u_write_input_gate``    ``write_input_clk``  ``we``            ``waddr_q``, ``wdata_q``  none
both wrappers  ``u_read_input_gate``     ``read_input_clk``   ``re``            ``raddr_q``               none
both wrappers  ``u_read_data_gate``      ``read_data_clk``    ``read_valid_q``  ``rdata``                 none
``win_read``   ``u_read_data_gate``      ``read_data_clk``    ``request_q3``    ``rd_data``               ``!rst_n_q``
=============  ========================  ===================  ================  ========================  ==============

The read data of ``win_read`` have no reset of their own, but they load
the rotation's zero result in reset, which keeps them known, so their
gate opens in reset.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Inside a running unit every flop would otherwise be clocked in every
cycle, including enable flops that hold most of the time, and most of a
flop's power here is its clock pin. The groups below load in a small
share of the unit's cycles, so each has its own ``clock_gate`` below the
unit gate (its ``clk`` is the unit's gated clock). They are only loaded
while the unit runs, so a gate on the core clock would toggle its own
clock pin for nothing while the unit is idle. Every enable is the group's
load enable OR'd with the unit's registered reset (``!rst_n_q``), so
each flop still takes its reset. The test enable is ``scan_en``, as for
the unit gates.

====================================================  =============  ======================================  ===========================  =====  ============
Instance                                              Clock          Load enable                             Group                        Flops  Reset term
====================================================  =============  ======================================  ===========================  =====  ============
``u_interpN.g_border_slot[s].u_border_gate``          unit ``gclk``  ``pred_slot_q == s`` and any of         ``store`` of slot s          640    ``!rst_n_q``
                                                                     ``take_left``, ``take_right``,
                                                                     ``take_top``, ``take_bottom``
``u_sad.g_cost_row[r].u_cost_gate``                   unit ``gclk``  ``start``, or ``stage_valid[1]`` with   ``row_cost``, costs of       85     ``!rst_n_q``
                                                                     ``sum_dy == r``                         dy = r - 2
``u_bdof.g_block[b].u_sums_gate``                     unit ``gclk``  ``block_load[b]``, ``block_add[b]``,    ``gx2``, ``gy2``, ``gxdi``,  82     ``!rst_n_q``
                                                                     ``block_upper[b]``                      ``gydi``, ``gxgy``
``u_bdof.u_flow_gate``                                unit ``gclk``  ``flow3_valid``                         ``flow[0:7]``                80     ``!rst_n_q``
``u_cfg_regs.g_counter[c].g_gated.u_counter_gate``    unit ``gclk``  ``control_write`` or the counter's      ``low``, ``high``,           33     ``!rst_n_q``
                                                                     event flop (c = 0, 2 and 3)             ``low_ones``
====================================================  =============  ======================================  ===========================  =====  ============

There are 4 border gates (two slots in each list), 5 cost gates, 4 sums
gates, one flow gate and 3 counter gates, 17 in all over 3,492 flops. The
busy counter counts in nearly every cycle of the register clock and stays
on it.

Every enable is built from flops of its own unit through a few gates,
and no block input reaches one. The only term from outside the unit is the
SAD's ``start``, which is ``srch_start`` AND ``srch_search`` of the
sequencer, both flops. The enables are:

* border store: ``pred_slot_q``, ``take_left``, ``take_right``,
  ``take_top`` and ``take_bottom``, all flops of ``interp_list`` on the core
  clock.
* SAD costs: ``stage_valid[1]`` and ``sum_dy`` of ``dmvr_sad``, and
  ``start``.
* BDOF sums and flows: ``block_load``, ``block_add``, ``block_upper`` and
  ``flow3_valid``, flops of the gated BDOF pipeline.
* event counters: ``control_write`` and the event flops ``subblock_q``,
  ``stall_q`` and ``early_exit_q`` of ``cfg_regs``.

Each group's next value is written as one expression (``store_next``,
``row_next``, ``gx2_next`` and so on, ``flow_next``, ``count_next``), and
an assertion at the edge of the gate's input clock checks that the next
value equals the present one (compared with ``===``) whenever the
enable wire of the gate (``border_enable``, ``cost_enable`` and so on) is
low. The gate's ``enable`` pin takes that wire and nothing else, so the
assertion sees what the gate sees. It is checked from the first cycle in
which the unit's registered reset is known, so it also fires on a gate
that stays closed through a reset. A gate whose enable came a cycle late
would miss a load, and ``make late-gate-test`` shows that each of these
assertions then fires. It builds a copy of the RTL for each gate in which
the enable wire is driven through one more flop, and runs the testbench
until the gate's assertion reports. The hierarchical path to the gate's
own pin would serve as well in simulation, but the sign-off's RTL reader
keeps the hierarchy and refuses such a reference.

Registers
---------

``cfg_bridge`` turns each four-phase access into one ``acc_valid`` pulse
in the core domain, with ``acc_we``, ``acc_addr`` and ``acc_wdata``.
``cfg_regs`` returns ``acc_rdata`` in the cycle after ``acc_valid``.
``enable`` gates the acceptance of new commands.

Release 1.4 adds ``freeze`` (CONTROL bit 2) beside ``enable`` on the
register clock. It loads from ``acc_wdata[2]`` with ``control_write`` and
resets with the unit's registered reset. The counters' next value takes
an event only while ``freeze`` is 0. The counter gates still open on an
event while frozen, so their enables are those of release 1.3 and the
gate assertions hold unchanged. ``cfg_bridge`` keeps ``hold_wdata[2]``,
since bit 2 is now read. These two flops are the only new registers.

The revision field of ID (bits 15:0) comes from ``tie_bits``
(``u_cfg_regs.u_revision``), which places one kit tie cell for each bit,
TIEHI for a 1 and TIELO for a 0. Synthesis keeps each of these cells and
its net into the read mux, so a metal fix can change the revision by
moving one connection for each bit that changes, to a tie cell of the
other value. ``make revision-ties`` checks a netlist for the sixteen cells
and traces each one to the D pin of its ``acc_rdata`` flop.
