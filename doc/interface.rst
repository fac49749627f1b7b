Interface
=========

``weaver_dmvr`` sits between the reference cache on its north edge and
reconstruction on its south edge. The cache sends one CU command and two
streams of reference windows, one per list. The block returns the 10-bit
bi-predicted luma samples of every subblock and the refined vector offset
of every subblock. Clocks, resets, scan and a register port enter
on the west edge. Every data link is valid/ready on ``core_clk``. The
register port uses a four-phase handshake on ``cfg_clk``, which is
asynchronous to ``core_clk``.

This is release 1.5, the 1.2 GHz speed grade. Its ID register reads
0x574D0003 (revision 3), and CONTROL bit 2 freezes the counters. Every
register, order and cycle figure stated below is that of release 1.5. The
integration notes (section Moving from release 1.4) list what earlier
releases differ in.

Ports
-----

The budget is the external delay that the constraints apply at the pin,
measured from the clock edge at the pin. An input with a 400 ps budget
arrives 400 ps after the edge, and an output with a 450 ps budget must be
at the pin 450 ps before the next edge. The minimum external delay is 0
on every port. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF. In the ``shift`` mode every port has 2.5 ns in and out.

==============  =====  =====  ===========================  ===============  =====
Name            Dir    Width  Clock                        Budget (func)    Edge
==============  =====  =====  ===========================  ===============  =====
``core_clk``    in     1      1.2 GHz (833 ps)             clock            west
``core_rst_n``  in     1      asynchronous, active low     synchronized     west
``cfg_clk``     in     1      200 MHz                      clock            west
``cfg_rst_n``   in     1      asynchronous, active low     synchronized     west
``cmd_valid``   in     1      ``core_clk``                 400 ps in        north
``cmd_data``    in     96     ``core_clk``                 400 ps in        north
``cmd_ready``   out    1      ``core_clk``                 400 ps out       north
``win0_valid``  in     1      ``core_clk``                 400 ps in        north
``win0_data``   in     64     ``core_clk``                 400 ps in        north
``win0_ready``  out    1      ``core_clk``                 400 ps out       north
``win1_valid``  in     1      ``core_clk``                 400 ps in        north
``win1_data``   in     64     ``core_clk``                 400 ps in        north
``win1_ready``  out    1      ``core_clk``                 400 ps out       north
``pred_valid``  out    1      ``core_clk``                 450 ps out       south
``pred_data``   out    64     ``core_clk``                 450 ps out       south
``pred_ready``  in     1      ``core_clk``                 450 ps in        south
``mv_valid``    out    1      ``core_clk``                 450 ps out       south
``mv_data``     out    32     ``core_clk``                 450 ps out       south
``mv_ready``    in     1      ``core_clk``                 450 ps in        south
``cfg_req``     in     1      ``cfg_clk``                  2.5 ns in        west
``cfg_we``      in     1      ``cfg_clk``                  2.5 ns in        west
``cfg_addr``    in     16     ``cfg_clk``                  2.5 ns in        west
``cfg_wdata``   in     32     ``cfg_clk``                  2.5 ns in        west
``cfg_ack``     out    1      ``cfg_clk``                  2.5 ns out       west
``cfg_rdata``   out    32     ``cfg_clk``                  2.5 ns out       west
``scan_en``     in     1      both clocks                  held at 0        west
``test_mode``   in     1      static                       held at 0        west
``scan_in``     in     8      bits 0 to 6 ``core_clk``,    shift only       west
                              bit 7 ``cfg_clk``
``scan_out``    out    8      as ``scan_in``               shift only       west
==============  =====  =====  ===========================  ===============  =====

Every output is driven directly by a register. The ready outputs never
depend on the valid inputs in the same cycle, and the valid outputs never
depend on the ready inputs in the same cycle.

Valid/ready links
-----------------

A transfer takes place at a rising edge of ``core_clk`` at which valid
and ready are both high. The rules are the same for every link:

* Once a source raises valid, it keeps valid high and the data unchanged
  until the transfer. The block keeps this rule on ``pred_*`` and
  ``mv_*``, and the cache must keep it on ``cmd_*``, ``win0_*`` and
  ``win1_*``.
* The sink may raise and drop ready in any cycle, with or without valid.
  The block may hold ready high while no data is offered.
* No link waits for another link in the same cycle.

The three north streams are independent. A window may arrive before or
after its command, and the two window streams may be up to two windows
apart. The cache must offer a command without waiting for that CU's
windows to be accepted. Because the block holds only two commands, and two
windows and one more word per list, a cache that holds a command back
until more than the first window of each list has been accepted can
deadlock.

The two south streams are also independent, and no order is defined
between a subblock's ``mv_data`` beat and its ``pred_data`` beats. The
sink may wait for every pred beat of a subblock before it takes that
subblock's mv beat, or wait for the mv beat before it takes the pred
beats, without a deadlock. The block queues up to two mv beats and starts
no new search while both are waiting.

CU command
----------

The cache sends one command for every bi-predicted luma CU that this
block predicts. The parser has already decided the DMVR and BDOF enables.

============  ======  =====================================================
Bits          Field   Meaning
============  ======  =====================================================
17:0          mv0 x   list 0 merge vector, x, 1/16 sample, two's complement
35:18         mv0 y   list 0 merge vector, y
53:36         mv1 x   list 1 merge vector, x
71:54         mv1 y   list 1 merge vector, y
73:72         width   CU width code: 0 = 16, 1 = 32, 2 = 64, 3 = 128
75:74         height  CU height code, same coding
76            dmvr    DMVR enabled for the CU
77            bdof    BDOF enabled for the CU
78            hpel    half-sample interpolation filter index
86:79         tag     CU tag, copied to every output beat of the CU
87            w8      CU width is 8
88            h8      CU height is 8
95:89         zero    must be 0, ignored by the block
============  ======  =====================================================

The block takes every bi-predicted luma CU whose sides are both 8 or
more. A CU with a side of 4 is never sent, because neither DMVR nor BDOF
applies to it and the decoder predicts it elsewhere. Bit 87 gives a width
of 8 and bit 88 a height of 8, each with its size code at 0. Release 1.0
streams have both bits at 0, so every release 1.0 command means the same
as before.

A command that sets bit 87 with a non-zero width code, or bit 88 with a
non-zero height code, sets the error bit in STATUS when it is accepted.
The CU is then predicted with the side that the bit gives, 8, and the
size code of that side is ignored.

The block splits a CU of width W and height H into subblocks of sbW by
sbH samples, with sbW = min(W, 16) and sbH = min(H, 16), so there are
three subblock shapes: 16x16, 16x8 and 8x16. An 8x8 CU is one 8x8
subblock. A CU holds (W/sbW)(H/sbH) subblocks, at most 64, numbered in
raster order: the subblock in subblock row y and subblock column x has
the index y(W/sbW) + x. For example, an 8x32 CU holds two 8x16
subblocks with the indices 0 and 1, and a 32x8 CU two 16x8 subblocks,
also 0 and 1. The CU tag need not be unique.

An 8x8 CU has no DMVR and no BDOF, because both need 128 samples or
more. The block ignores its ``dmvr`` and ``bdof`` bits, sets no error for
them, and sends the plain average of the two lists at the merge vectors.
The 16x8 and 8x16 subblocks follow the command's enables like a 16x16
subblock.

With ``dmvr`` at 0 the block still runs its search schedule but applies
no offset. With ``bdof`` at 1 the block can still turn BDOF off for a
subblock, as the standard requires for a DMVR subblock with a small
minimum SAD. The processes themselves are given in the
`algorithm description <algorithm.rst>`_.

Window streams
--------------

For every subblock the cache sends one window of reference samples on
``win0_data`` (list 0) and one on ``win1_data`` (list 1), whether or
not DMVR is enabled. A window is sbW + 11 samples wide and sbH + 11
tall: 27x27 for a 16x16 subblock, 27x19 for 16x8, 19x27 for 8x16 and
19x19 for an 8x8 CU. The windows follow the subblocks in raster order
within the CU and the CUs in command order. The n-th window of each
stream belongs to the n-th subblock, so the block pairs the lists by
their position in the streams alone.

The window of a subblock starts 5 samples above and 5 samples left of the
subblock's top-left sample displaced by the integer part of the merge
vector, floor(mv/16) on each axis. The samples on each axis are the 16 or
8 of the subblock, 7 more for the 8-tap filter and 2 on each side for the
search. The block has no picture coordinates, so the cache pads the
reference picture at its boundaries before it sends a window.

For example, subblock 1 of a 32x16 CU with a list 0 merge vector of
(-37, 20) has its top-left at (16, 0) in the CU. The integer parts are
-3 and 1, so the window origin is at (8, -4) relative to the CU's
top-left sample, and the fractional phases are 11 and 4.

A row takes ceil((sbW + 11) / 6) words, five for a 27-sample row and
four for a 19-sample row, and word w of a row holds columns 6w to 6w+5.
The last word of a row holds columns 24 to 26 of a 27-sample row, or
column 18 alone of a 19-sample row, and its other fields are 0. Row r
takes words 5r to 5r+4 or 4r to 4r+3.

=======  ======  =============================  =========
Shape    Window  Words per row                  Words
=======  ======  =============================  =========
16x16    27x27   5                              135
16x8     27x19   5                              95
8x16     19x27   4                              108
8x8      19x19   4                              76
=======  ======  =============================  =========

=====  ======  ========================================================
Bits   Field   Meaning
=====  ======  ========================================================
9:0    s0      sample in column 6w
19:10  s1      column 6w+1
29:20  s2      column 6w+2
39:30  s3      column 6w+3, zero in the last word of a row
49:40  s4      column 6w+4, zero in the last word of a row
59:50  s5      column 6w+5, zero in the last word of a row
60     zero    must be 0
61     h8      on word 0, the subblock is 8 tall; 0 on other words
62     w8      on word 0, the subblock is 8 wide; 0 on other words
63     first   1 on word 0 of a window, 0 on every other word
=====  ======  ========================================================

The shape flags on word 0 let each window writer frame its stream
without waiting for the command. A release 1.0 window has both flags at
0 and is a 27x27 window as before.

For example, the sample in row 3, column 20 of a 27x27 window is in word
18 (word 3 of row 3), in bits 29:20. In a 19x27 window, the sample in
row 3, column 18 is in word 15 (word 3 of row 3), in bits 9:0.

Each writer can accept one word a cycle while it has a free window
slot. Each list has two slots, and a slot is free again
once the interpolation of the subblock that used it has finished. A
writer registers every word at the port, so while both slots are full it
still accepts one word, which waits in that register until a slot is
free.

Prediction beats
----------------

A subblock leaves as sbW·sbH/4 beats on ``pred_data`` (64 for 16x16,
32 for 16x8 and 8x16, 16 for an 8x8 CU), each with four horizontally
adjacent samples and a tag that gives their position.

=====  ========  ====================================================
Bits   Field     Meaning
=====  ========  ====================================================
9:0    p0        sample in column 4q, 10 bits unsigned
19:10  p1        column 4q+1
29:20  p2        column 4q+2
39:30  p3        column 4q+3
47:40  tag       CU tag
53:48  index     subblock index, raster within the CU
57:54  row       row within the subblock, 0 to sbH - 1
59:58  quad      column quad q, columns 4q to 4q+3, q from 0 to sbW/4 - 1
63:60  zero      0
=====  ========  ====================================================

Subblocks leave in stream order, and every beat of a subblock leaves
before the first beat of the next one. The order of beats within a
subblock is free, so a sink places each beat by its tag. The block uses
the order of its BDOF unit, which works on the left eight columns (quads
0 and 1) and then the right eight (quads 2 and 3). Within each half the
rows come in bands 0 to 2, 3 to 6, 7 to 10, 11 to 14 and 15, and within
a band the left quad gives its rows from top to bottom, then the right
quad. The last beat is row 15 of quad 3. A subblock that BDOF skips
leaves in the same order. An 8-wide subblock has only the left half, and
an 8-tall subblock has the bands 0 to 2, 3 to 6 and 7, so the last beat
of a 16x8 subblock is row 7 of quad 3, and that of an 8x16 subblock or
an 8x8 CU is row sbH - 1 of quad 1.

Vector beats
------------

Every subblock gives exactly one beat on ``mv_data``, in subblock order,
also when DMVR is off for its CU.

=====  ========  ====================================================
Bits   Field     Meaning
=====  ========  ====================================================
7:0    tag       CU tag
13:8   index     subblock index, raster within the CU
14     refined   1 when DMVR is enabled for the CU, 0 for an 8x8 CU
21:15  dx        list 0 offset in x, 1/16 sample, two's complement
28:22  dy        list 0 offset in y
31:29  zero      0
=====  ========  ====================================================

The refined list 0 vector is the merge vector plus (dx, dy), and the
refined list 1 vector is the merge vector minus (dx, dy). Both offsets lie
between -32 and 32. With ``refined`` at 0 both offsets are 0. A subblock
whose search takes the early exit still has ``refined`` at 1.

Register port
-------------

The register port carries one access at a time with a four-phase
handshake. Every signal is sampled and driven on the rising edge of
``cfg_clk``.

#. The requester drives ``cfg_addr``, ``cfg_we`` and, for a write,
   ``cfg_wdata``, and raises ``cfg_req``. It may do so only while
   ``cfg_ack`` is low, and keeps all three stable while ``cfg_req`` is
   high.
#. The block raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the read
   data from that edge until ``cfg_ack`` falls. For a write, ``cfg_rdata``
   carries no meaning.
#. The requester drops ``cfg_req``.
#. The block drops ``cfg_ack``. The next access may start at the
   following edge.

The registers are in the core domain. The request is registered on
``cfg_clk``, passes a two-stage synchronizer into ``core_clk`` and is
served there in one core cycle, and the acknowledge returns through a
two-stage synchronizer into ``cfg_clk``. The address, direction and data
cross without synchronizers because they are stable while the request
level crosses, and the read data is likewise stable while the acknowledge
level crosses. While both domains are out of reset, ``cfg_ack`` rises
within 10 ``cfg_clk`` cycles of ``cfg_req`` rising and falls within 10
``cfg_clk`` cycles of ``cfg_req`` falling. The requester must not rely on
an exact latency.

A write takes effect in the core before its ``cfg_ack`` rises. For
example, once the acknowledge of a write that clears the enable bit has
been seen, ``cmd_ready`` stays low.

Registers
---------

Every register is 32 bits wide at a byte address. Decoding matches all 16
address bits exactly. Any other address reads 0 and ignores writes,
including an address that is not a multiple of 4. Bits not listed read 0
and ignore writes.

==========  ==============  ======  ==========  ===========================================
Address     Name            Access  Reset       Content
==========  ==============  ======  ==========  ===========================================
``0x0000``  ID              RO      0x574D0003  block code 0x574D in bits 31:16,
                                                revision in bits 15:0
``0x0004``  CONTROL         RW      0x00000001  bit 0 enable, bit 1 counter clear,
                                                bit 2 freeze
``0x0008``  STATUS          RO/W1C  0x00000001  bit 0 idle, bit 1 error
``0x000C``  SUBBLOCKS       RO      0           subblocks whose last pred beat has left
``0x0010``  BUSY_CYCLES     RO      0           core cycles in which STATUS idle was 0
``0x0014``  STALL_CYCLES    RO      0           core cycles in which a valid pred or mv beat
                                                was not taken
``0x0018``  EARLY_EXITS     RO      0           subblocks of CUs with DMVR enabled whose
                                                search took the early exit
==========  ==============  ======  ==========  ===========================================

CONTROL fields:

=====  =============  ======  =====  ====================================================
Bit    Field          Access  Reset  Meaning
=====  =============  ======  =====  ====================================================
0      enable         RW      1      1 lets the block accept new commands
1      counter clear  W1      0      writing 1 clears the four counters, reads 0
2      freeze         RW      0      1 holds the four counters at their values
=====  =============  ======  =====  ====================================================

With enable at 0 the block accepts no command and keeps ``cmd_ready``
low. Commands already accepted are finished, and window words are still
accepted into free slots. The enable bit resets to 1, so traffic resumes
after a core reset without a register write.

STATUS fields:

=====  =============  ======  =====  ====================================================
Bit    Field          Access  Reset  Meaning
=====  =============  ======  =====  ====================================================
0      idle           RO      1      no command is held and no subblock is in flight
1      error          W1C     0      set by a framing error on either window stream, by a
                                     window whose shape flags differ from its subblock's,
                                     and by a command that sets bit 87 or 88 with a
                                     non-zero size code
=====  =============  ======  =====  ====================================================

The revision is 1 in release 1.0, 2 in releases 1.1 to 1.3 and 3 in
releases 1.4 and 1.5, so software can tell the function apart. Release
1.5 takes each revision bit from a tie cell of its own, so that a later
metal fix can change the revision without new logic.

A command is held from its acceptance until its last subblock starts. A
subblock is in flight from the start of its search until its last pred
beat and its vector beat have both left, so a vector beat that the sink
has not yet taken keeps the block busy. Window words held in the slots do
not make the block busy. Idle follows these conditions one core cycle
late after the vector beat leaves, and two cycles late after a command is
accepted or the last pred beat leaves. The command passes an input
register on its way to the FIFO, and the output stage registers its
subblock-done pulse once more before the sequencer takes the subblock out
of flight.

The four counters are 32 bits wide and wrap from 0xFFFFFFFF to 0. The
core reset and the counter clear set them to 0. STALL_CYCLES counts a
cycle once when both south links are stalled in it. A STALL_CYCLES event
falls in the stalled cycle, and a SUBBLOCKS event falls in the core cycle
after the subblock's last pred beat leaves. A read returns a
counter's value in the core cycle that serves it, so two counters read by
separate accesses are not a snapshot unless the counters are frozen.

Freeze
~~~~~~

The freeze bit lets software read the four counters over one interval.
While it is 1, SUBBLOCKS, BUSY_CYCLES, STALL_CYCLES and EARLY_EXITS keep
their values and their events are not counted. Nothing else in the block
changes: traffic, STATUS and the error bit go on as before. Software
writes CONTROL with freeze at 1 (and enable at its present value, because
every CONTROL write also writes the enable bit), reads the counters in any
order, and writes CONTROL again with freeze at 0. Events in the frozen
interval are lost, so a counter read after the freeze ends has missed
them.

The core acts on a CONTROL write in the core cycle after it serves the
access, as for the counter clear, and the new freeze value holds from the
following cycle on. An event that the block counts in the same cycle as a
write that sets freeze is still counted, and an event in the same cycle as
a write that clears freeze is not. Every access is served well after the
acknowledge of the one before it, so a read that follows a write setting
freeze returns a counter value that no later event changes until freeze
is cleared, and four such reads are a snapshot.

The counter clear still acts while the counters are frozen, so a write
with both freeze and counter clear at 1 leaves the counters at 0 and holds
them there. The core reset sets freeze to 0 and clears the counters. A
configuration reset alone leaves freeze and the counters as they are, and
a CONTROL write served by the core before that reset has taken effect.

Resets
------

Each reset pin is asynchronous and active low, and passes a two-stage
synchronizer in its own domain. ``core_rst_n`` must stay low for at least
4 ``core_clk`` cycles and ``cfg_rst_n`` for at least 2 ``cfg_clk``
cycles, with both clocks running. Outside reset, ``cfg_clk`` may stop
between accesses, and ``core_clk`` while STATUS reads idle and no register
access is in flight. With ``test_mode`` at 1 the pins drive the resets
directly.

In the chip, the core reset is the decoding pipe's core-domain reset. It
is asserted together for the reference cache, this block and
reconstruction, so every stream restarts at a command boundary.

Core reset alone
~~~~~~~~~~~~~~~~

* The pipeline is emptied. Partial windows, held windows, held commands
  and beats that have not left are dropped.
* ``cmd_ready``, ``win0_ready``, ``win1_ready``, ``pred_valid`` and
  ``mv_valid`` are low within 4 ``core_clk`` cycles after ``core_rst_n``
  falls, and stay low until the reset has passed the synchronizer after
  ``core_rst_n`` rises. The ready outputs rise within 8 ``core_clk``
  cycles after ``core_rst_n`` rises.
* The counters, the freeze bit and the error bit are cleared and the
  enable bit is set, so STATUS reads 0x00000001 and CONTROL 0x00000001
  after the reset, and the counters count again.
  A control write served before the reset is lost.
* The core serves no register access while it is in reset. A request that
  the core has not served when the reset asserts is served after the
  reset ends, with the register values after the reset.
* The core side's acknowledge and read data registers follow the
  synchronized request level and are not cleared by the core reset. An
  access that the core served before the reset therefore completes
  exactly once with the data read when it was served, and its
  ``cfg_ack`` can rise and fall while the core is still in reset.
* The ``cfg_clk`` side keeps running.

An access whose request rises in the first ``cfg_clk`` cycle after
``core_rst_n`` rises completes normally and reads the values after the
reset. The first command and window words accepted after the reset start
new streams: each writer's count is 0, and the first subblock is
subblock 0 of the first command.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``cfg_clk`` side of an access in flight is dropped. ``cfg_ack`` is
  low within 4 ``cfg_clk`` cycles after ``cfg_rst_n`` falls and stays low
  until the reset ends, and the request that the core sees falls.
* The core side returns to idle when it sees the request low. A write
  that the core served before that takes effect, and one that it had not
  served is lost. The requester, reset with the port, drops ``cfg_req``
  when ``cfg_rst_n`` falls and repeats the access after the reset.
* Core traffic, the registers and the counters carry on unchanged. A
  freeze set before the reset stays set, and the counters stay frozen.

The ``cfg_clk`` side drops an access as soon as it samples ``cfg_req``
low, before it looks at the core side's acknowledge. The acknowledge of a
dropped access therefore never reaches ``cfg_ack``, during the reset or
after it, even when the core had served the access and its acknowledge is
still on its way back. An access whose ``cfg_ack`` rose before the reset
was served, so a write has taken effect.

To avoid taking the stale acknowledge of a dropped access for a new one,
the ``cfg_clk`` side forwards a new request only once it sees the core
side's acknowledge low. An access whose request rises in the first
``cfg_clk`` cycle after ``cfg_rst_n`` rises, or together with it,
therefore completes exactly once with its own data.

Window framing and shape errors
-------------------------------

Each window writer counts the words of the window it is filling, from 0
to N - 1, and returns to 0 after word N - 1. N is the window length that
the shape flags of word 0 give (135, 95, 108 or 76). The first-word flag
(bit 63) must be 1 exactly when that count is 0. Every word that breaks
this rule sets the error bit in STATUS, and the writer recovers as
follows.

* A flagged word that arrives while the count is not 0 (an early flag)
  ends the short window. The slot is marked complete, so its missing words
  keep whatever the slot held before. The flagged word is then stored as
  word 0 of the next window, as soon as a slot is free for it.
* An unflagged word that arrives at count 0 is accepted and dropped. The
  writer drops every following unflagged word until the next flagged
  word, which starts a window normally.

A short window spoils only its own subblock. That subblock still gives
its sbW·sbH/4 pred beats and its mv beat with the right tags, but their
samples and offset are not defined. Every later subblock pairs its list 0 and
list 1 windows correctly. Extra words after a complete window are dropped
and spoil nothing.

For example, if list 0 sends 100 words of a window and then the flagged
word 0 of the next window, subblock n uses a list 0 window whose rows 20
to 26 are stale, the framing error is set, and subblock n+1 uses the new
window.

The flag on word 0 is what the recovery relies on. A window whose word 0
is not flagged is dropped whole, so every later window of that list pairs
with the subblock before its own until the next core reset. In a
four-state simulation, the stale words of a short window in a slot that
was never written are unknown, and so are the outputs of its subblock.

When a subblock starts, the shape flags of its two windows are compared
with the shape that its command gives. A window whose flags differ sets
the error bit. The subblock is still computed with the command's shape,
so it gives the command's number of pred beats and its mv beat with the
right tags, but their samples and offset are not defined. The writer has
framed the window by its own flags, so every later subblock is correct.
For example, a 19x19 window (76 words, both flags set) sent for a 16x16
subblock leaves 59 words of the slot stale, and the next window of that
list starts a new window normally.

Simultaneous requests
---------------------

==================================================  =======================================================
Case                                                Outcome
==================================================  =======================================================
A register write and a counter event in one cycle   The counters are read-only, so the write is ignored and
                                                    the event counts.
Counter clear and a counter event in one cycle      The counter is 0 after that cycle, and the event is not
                                                    counted.
Counter clear and a core reset in one cycle         The counters are 0.
Counter event and a core reset in one cycle         The counter is 0.
Write 1 to the error bit as an error sets it        The error wins and stays set.
Framing errors on both lists in one cycle           The one error bit is set.
Framing, shape and size errors in one cycle         The one error bit is set.
A read and an event in one cycle                    The read returns the value before that cycle's event.
A CONTROL write with enable 0 and counter clear 1   Both take effect in the same cycle.
A write that sets freeze and a counter event in     The event counts. The counters hold from the next
one cycle                                           cycle on.
A write that clears freeze and a counter event in   The event is not counted. Counting resumes in the
one cycle                                           next cycle.
A CONTROL write with freeze 1 and counter clear 1   The counters are 0 after that cycle and stay 0 while
                                                    frozen.
Counter clear while frozen                          The counters are 0 after that cycle and stay 0 while
                                                    frozen.
Counter event while frozen                          Not counted.
Freeze and a core reset                             Freeze is 0 and the counters are 0 after the reset,
                                                    and they count again.
Freeze and a configuration reset                    Freeze and the counters keep their values.
Enable cleared while a command is offered           A command can still be accepted in the few core cycles
                                                    before ``cmd_ready`` falls, and none after the write's
                                                    ``cfg_ack`` rises.
An access arriving during a core reset              It waits and is served after the reset ends.
An access in flight during a configuration reset    Its ``cfg_clk`` side is dropped and the requester
                                                    repeats it. A write may or may not have taken effect.
Beats of one subblock on ``pred_data``              The order is free. The block uses the order given under
                                                    Prediction beats.
Beats of successive subblocks                       Subblock order, never interleaved, on both south links.
``pred_data`` and ``mv_data`` beats                 No order between the two links.
A command and window words in one cycle             Independent, each accepted when its own ready is high.
A window whose shape flags differ from its command  The error bit is set, and the subblock is computed with
                                                    the command's shape.
SUBBLOCKS and EARLY_EXITS events in one cycle       Both count.
Stall on ``pred_*`` and ``mv_*`` in one cycle       STALL_CYCLES counts 1.
==================================================  =======================================================
