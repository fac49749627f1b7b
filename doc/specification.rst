weaver_dmvr specification
=========================

``weaver_dmvr`` refines the merge vectors of bi-predicted luma CUs with
DMVR, interpolates both reference lists at the refined vectors, applies
BDOF and sends the 10-bit bi-predicted samples to reconstruction. The
decoder has four copies, one per decoding pipe, and together they carry
8K60 in the worst case, in which every block is bi-predicted. Release
1.2 runs on a 1.2 GHz core clock (833 ps) and is hardened flat on ASAP7 as one level,
with about 48,000 placed cells and eight ``fakeregfile_128x64`` macros in
a 4:1 outline.

We keep the block flat because at this size it fits one placement and
one sign-off run, and a partition boundary would cut the paths where the
two lists meet in the SAD and BDOF units.

The ports, formats, handshakes and registers are specified in the
`interface specification <interface.rst>`_. The signals between units and
their cycle timing are fixed in the `microarchitecture <microarchitecture.rst>`_.
The H.266 processes that the block implements are restated in the
`algorithm description <algorithm.rst>`_.

Function
--------

The block takes one command per CU, carrying both merge vectors, the CU
size, the DMVR and BDOF enables decided by the parser, the half-sample
filter index and a CU tag. It splits the CU into subblocks of
min(W, 16) by min(H, 16) samples and, for each one, does the following.

#. It stores the reference window of each list as the reference cache
   sends it.
#. The search forms bilinear samples at the merge vectors' fractional
   phase and computes the SAD on alternate rows for the 25 mirrored
   integer offsets within two samples (list 0 moves by +d, list 1 by -d).
#. The refinement applies the standard's early exit, picks the minimum,
   and adds a parametric error surface correction to 1/16 sample. It also
   decides whether BDOF stays on for the subblock.
#. The 8-tap interpolation runs for both lists at the refined vectors.
#. BDOF computes the gradients, the sums over a 6x6 window for each 4x4
   block, the clipped flow offsets and a correction for every sample.
#. The output stage forms the 10-bit bi-predictive average, or the BDOF
   sum, and sends four samples a beat with their position tag. It also
   sends one refined vector offset per subblock.

Every result is bit-exact to the H.266 DMVR, BDOF and luma interpolation
processes for 10-bit video.

Some CUs never come to this block, because the decoder predicts them
elsewhere:

* a CU with a side of 4 samples, to which neither DMVR nor BDOF applies
* a CU with unequal bi-prediction weights
* a CU whose reference pictures are scaled

The command's size codes and its two 8-sample bits hold only 8, 16, 32,
64 and 128, so the first rule cannot be broken on the port. Every CU that
does come is bi-predicted, and its DMVR and BDOF enables may each be on
or off.

Release 1.0 took only CUs whose sides are all 16 or more. Release 1.1
adds the CUs with a side of 8, at the same outline, clocks, modes, ports,
macros and limits, and every release 1.0 command and window stream gives
the same output beats as before.

Subblock shapes
---------------

The standard divides a CU of width W and height H into subblocks of
sbW = min(W, 16) by sbH = min(H, 16), so three shapes exist, and an 8x8
CU is a single 8x8 subblock. DMVR and BDOF both need at least 128
samples, so an 8x8 CU gets the plain average of its two lists at the
merge vectors. Everything that scales with the subblock follows from sbW
and sbH, as the table shows.

=========================  ==========  ==========  ==========  ==========
Item                       16x16       16x8        8x16        8x8 CU
=========================  ==========  ==========  ==========  ==========
window per list            27x27       27x19       19x27       19x19
window words per list      135         95          108         76
search rows, columns       8, 16       4, 16       8, 8        none
early exit below           256         128         128         none
BDOF off below             512         256         256         always off
interpolation read clamp   2 to 24     rows 2-16,  rows 2-24,  2 to 16
                                       cols 2-24   cols 2-16
strips x rows, LANES 2     8 x 23      8 x 15      4 x 23      4 x 15
BDOF 4x4 blocks            16          8           8           none
pred beats                 64          32          32          16
=========================  ==========  ==========  ==========  ==========

The thresholds apply to the weighted minimum cost as before, and are
sbW·sbH and 2·sbW·sbH, because the SAD runs over sbH/2 rows of sbW
samples. The algorithm description gives every rule per shape.

The 8x8 CU has no search, but it still passes through the refinement
unit, which gives it a forced result (offset 0, not refined, BDOF off).
That result starts its interpolation, resets the offset held from the
subblock before, and pushes its vector beat behind the same check for
room in the vector queue as a searched subblock.

Throughput
----------

8K60 with every block bi-predicted gives 7680 x 4320 / 256 = 129,600
subblocks a frame, so 7,776,000 subblocks a second. Each of the four
copies takes a quarter, 1,944,000 subblocks a second, which is 514.4
cycles a subblock at 1.0 GHz. We set the target at 512 cycles a subblock
or fewer, slightly below that.

The window read ports are the shared resource. The search and the
interpolation of one subblock both read the window banks, so they run
back to back, while the window load of the next subblock and BDOF and
output of the previous one run beside them.

==========================  =========================================  ==========  ==========
Stage                       Work per subblock                          LANES = 2   LANES = 3
==========================  =========================================  ==========  ==========
Window load                 135 words per list, both lists at once     135,        135,
                                                                       overlapped  overlapped
Search                      8 even rows, 6 integer rows per list and   102         102
                            even row, 2 reads a row
Refinement                  last SAD sample to first interpolation     10          10
                            read
Interpolation               ceil(16 / LANES) strips of 23 rows per     184 + 14    138 + 13
                            list, one read a row
BDOF and output             16 blocks of 4x4, 64 output beats          under 256,  under 256,
                                                                       overlapped  overlapped
Serial total                search, refinement and interpolation       310         263
==========================  =========================================  ==========  ==========

At LANES = 2 the serial path takes 310 cycles against the 512
target, which leaves 40% for stalls on the ports. LANES = 3 brings it
to 263 cycles. The search takes 8
even rows, and each bilinear row needs the integer rows y-2 to y+3 of its
list (six rows). A search row spans 21 samples in four words, so it needs
two reads, and the search makes 96 reads a subblock. An interpolation
strip needs LANES + 7 samples of a row, which lie in at most three words,
so it needs one read a row. The extra 14 cycles are the read latency and
the filter pipeline, whose lanes register the products, the partial sums
and the result of each pass.

The ports have room to spare at this rate. A window stream carries 135
words every 310 cycles (44% of its cycles), the prediction link 64 beats
(21%) and the vector link one beat.

The testbench measures the rate in the workload run and prints
``FIGURE cycles_per_subblock N``, the mean over the steady state.
Sign-off compares it with the 512 cycle target.

The same budget of about 2 cycles a sample gives the targets of the
smaller shapes. Each is measured in a sustained workload of that shape,
with DMVR and BDOF on where they apply, and checked by the testbench,
which fails the run above the target.

=========  ==========  ============================  ===================
Shape      Target      Serial path, LANES = 2        Figure
=========  ==========  ============================  ===================
16x16      512         102 + 10 + 198 = 310          ``cycles_per_subblock``
16x8       256         54 + 10 + 134 = 198           ``cycles_per_subblock_16x8``
8x16       256         54 + 10 + 106 = 170           ``cycles_per_subblock_8x16``
8x8 CU     128         about 5 + 74 = 79             ``cycles_per_cu_8x8``
=========  ==========  ============================  ===================

An 8-wide search row needs one read instead of two, and an 8-tall
subblock has four even rows instead of eight, so the search of either
narrow shape takes about half the 16x16 schedule. The interpolation
scales with the strips and rows in the table above. BDOF and the output
run beside the next subblock, as for 16x16. Measured figures are in the
README with the run that gave them.

Speed grade
-----------

Release 1.2 closes the block at a core clock of 1.2 GHz, an 833 ps
period at SS (0.63 V, 100 C). Release 1.1, at commit ``3ea73cb``, is the
1.0 GHz bin of the same function and still builds from its own
checkout. The cycle targets above do not change, so at 1.2 GHz a copy
needs at most 427 ns a 16x16 subblock against the 514 ns that 8K60
asks, and predicts 20% more samples a second than at 1.0 GHz.

The command, window and output formats, the beats and their order are
the same at both grades. Release 1.2 differs from release 1.1 only by
registers that were moved or added for timing (listed in the
`microarchitecture <microarchitecture.rst>`_), so a response can come a
few cycles later, never in another order or with other content. The
current release is 1.5. Its ID register reads 0x574D0003 (revision 3)
and its CONTROL bit 2 freezes the counters (see `Counter freeze`_),
where release 1.1 reads revision 2 and has no freeze bit. These figures
hold at both grades: 5% OCV, 30 ps setup and 10 ps hold uncertainty,
hold at SS and FF in both modes, ``cfg_clk`` at 200 MHz, scan shift at
100 MHz, the layers, the IR drop limit, the Vt mix, the cycle targets,
the refinement budget and the cell ceiling.

The port budgets are the neighbours' and stay in absolute time, so the
block's own share of a port path shrinks with the period.

============================  ===========  ===========
Share of a port path (setup)  1.0 GHz      1.2 GHz
============================  ===========  ===========
Register to register          970 ps       803 ps
North input or output         570 ps       403 ps
South input or output         520 ps       353 ps
West (``cfg_clk``)            2,470 ps     2,470 ps
============================  ===========  ===========

Each share is the period less the outside delay and the 30 ps setup
uncertainty. A north window input and a south ready input no longer fit
their shares through the unit logic behind them, so release 1.2
registers the window streams and the command at the north edge and puts
a queue behind the prediction output register, which keeps each port
pin on a register and leaves the valid/ready protocol as it was.

Units and pipeline
------------------

==========================  =================================  ============================================
Unit                        Module                             Job
==========================  =================================  ============================================
Command and sequencer       ``weaver_seq``                     CU command FIFO of two, subblock split,
                                                               stage start and tracking, window and
                                                               prediction slot ownership
Window writer               ``win_write`` (two)                one list's stream into its three banks,
                                                               framing check
Window banks                ``win_bank`` (six)                 ``fakeregfile_128x64`` wrapper
Window read port            ``win_read`` (two)                 one list's banks, shared by search and
                                                               interpolation
Bilinear                    ``dmvr_bilinear`` (two)            2-tap filters at the merge vector's phase
SAD                         ``dmvr_sad``                       25 mirrored offsets on alternate rows,
                                                               25 accumulators
Refinement                  ``dmvr_refine``                    minimum, early exit, error surface, vector
                                                               update, subblock BDOF enable
Interpolation               ``interp_list`` (two), each with   8-tap horizontal then vertical filter at the
                            ``interp_lane`` (LANES)            refined vector, border capture
Prediction buffers          ``pred_bank`` (two)                ``fakeregfile_128x64`` wrapper
BDOF                        ``bdof``                           gradients, 6x6 sums per 4x4 block, clipped
                                                               vx and vy, per-sample offset
Average and output          ``bipred_out``                     average or BDOF sum, tags, ``pred_*`` and
                                                               ``mv_*`` ports
Registers                   ``cfg_bridge``, ``cfg_regs``       handshake crossing, register map
Cell wrappers               ``clock_gate``, ``sync_2ff``,      the only places where cells are
                            ``reset_sync``                     instantiated
==========================  =================================  ============================================

A subblock passes the stages in order. Each list has two window slots
and the block has two prediction slots, used in turn. The sequencer
starts the search of a subblock when its command is held, both lists have
its window, a prediction slot is free, the vector queue has room and no
search or interpolation is running. The search always runs its full
schedule, also without DMVR, so the search, refinement and interpolation
of a subblock take the same cycles whatever its data. BDOF and the
output take fewer cycles for a subblock without BDOF (120 against 230
from the BDOF start to the last beat of a 16x16 subblock), so its pred
beats, and later subblocks, can come sooner. The interpolation writes
the prediction slot and frees the window slot. BDOF then reads the
prediction slot of the oldest finished subblock while the next subblock
is searched and interpolated.

LANES is a parameter of the top level. It is planned at 2 and may be 2 or
3, and the first synthesis decides it.

Memories
--------

All eight macros are ``fakeregfile_128x64`` (128 words of 64 bits, one
write port and one read port). Both ports of every macro run on
``core_clk``. Each macro sits in a wrapper that owns its pins, with a
register on every input and on the read data, so a read request returns
data three cycles later. The whole 64-bit word is always written.

The kit ships only a typical timing view of the macro. Sign-off derates
it by 10%, and every timing, power or IR figure that rests on it is an
estimate.

Window banks
~~~~~~~~~~~~

Six banks hold the windows, three per list, two windows deep. Window
word i = 5r + w (row r from 0 to 26, word w from 0 to 4) of slot s goes to
bank i mod 3 at address 64s + floor(i/3). A window fills 45 addresses of
each bank, so a slot uses addresses 64s to 64s + 44. A narrow window
keeps the same rule with its own row length, i = 4r + w for a 19-sample
row, so it fills fewer addresses of its slot (32, 36 or 26).

Because consecutive words go to different banks, any three consecutive
words of a row come out in one read cycle, giving up to 18 contiguous
samples. For example, row 3 occupies words 15 to 19. A read of words 16
to 18 takes word 16 from bank 1, word 17 from bank 2 and word 18 from
bank 0, and returns columns 6 to 23 of row 3.

For a refined subblock the standard reads only the 23x23 block that the
merge vector's own interpolation would read, and pads around it. Every
interpolation and border read is therefore clamped to window rows and
columns 2 to 24. The outer ring of the window (rows and columns 0, 1,
25 and 26) is stored but never read, because the search only reads rows
and columns 3 to 23. For the other shapes the block is (sbW + 7) by
(sbH + 7), and the clamp is rows 2 to sbH + 8 and columns 2 to sbW + 8.

An 8-wide search row spans 13 samples (columns 3 to 15), which lie in
words 0 to 2 of the row, so it takes one read.

Prediction buffers
~~~~~~~~~~~~~~~~~~

Two macros hold the interpolated 16x16 samples of each list at 16 bits,
two subblocks deep. Address 64p + 4x + q of slot p holds column x, rows
4q to 4q+3, with row 4q+k in bits 16k+15 to 16k. A slot is exactly 64
words. The same map holds for every shape, so a smaller subblock leaves
the words of its slot with x of sbW or more, or q of sbH/4 or more,
unwritten. Those words can hold an earlier subblock's samples, and no
unit reads them for the smaller subblock.

The intermediate samples of the 8-tap filter span -16,880 to 33,247,
which does not fit 16-bit two's complement. Each sample is therefore
stored less 8192 (range -25,072 to 25,055), and BDOF and the average add
the 8192 back.

All lanes of a list finish their column word in the same cycle. To keep
to one write a cycle, each lane after the first has a holding register
and the writes are staggered.

Border samples
~~~~~~~~~~~~~~

BDOF needs one sample beyond each side of the subblock (columns -1 and
sbW, rows -1 and sbH), 64 per list for 16x16. The standard takes these
from the integer sample nearest the refined position, at the integer
position plus (phase >> 3), not from the 8-tap filter. The interpolation
captures them from its own window reads into registers, two slots deep
like the prediction buffer. They always lie inside the reads of the
first and last strips. A narrow subblock uses the first sbW or sbH
entries of each side, and its right column and bottom row sit where
column 16 and row 16 sit for 16x16.

BDOF takes the neighbours of column sbW - 1 and row sbH - 1 from these
registers, never from the prediction buffer, because the words beyond
the subblock can hold an earlier subblock's samples.

Refinement budget
-----------------

From the subblock's last SAD sample to its first window read for the
interpolation takes at most 12 cycles, for every searched shape. An 8x8
CU is not searched, so the bound does not apply to it. The interpolation needs the
refined vector before it can address the window, so this step cannot be
overlapped within one subblock. The count starts in the cycle when the
last bilinear row pair enters the SAD unit (``sad_last``) and ends with
the first interpolation read request of list 0.

The search finishes one dy row of five offsets every two cycles, and
the refinement keeps a running minimum over the rows as they finish, so
only the last row is left on the path to the decision. The built design
splits the budget as follows.

======  ================================================================
Cycles  Step
======  ================================================================
1       register the last half-row pair at the SAD inputs
1       absolute differences and pair sums
1       accumulation of the last five offsets
1       final minimum with the reduced centre, start of both divisions
3       the two error surface divisions, x and y in parallel
1       add integer and fraction, early exit and edge tests, BDOF enable
2       vector update and first window address, registered as the
        first read request
10      total, against the budget of 12
======  ================================================================

The early exit only selects the result and never shortens the schedule.
An assertion at the top level checks the budget on every subblock in
simulation.

Clocks, resets and modes
------------------------

==============  ==========  ==================  ==============
Clock           Port        Functional period   Scan shift
==============  ==========  ==================  ==============
``core_clk``    core_clk    833 ps              10 ns
``cfg_clk``     cfg_clk     5.0 ns              10 ns
==============  ==========  ==================  ==============

The two clocks are asynchronous in both modes. Setup uncertainty is 30 ps
and hold uncertainty 10 ps on both, with 5% OCV on cells and nets. Setup
is met at SS (0.63 V, 100 C) and hold at SS and FF.

Two crossings exist, both in the register port. The request and the
acknowledge are single levels, each through a two-stage synchronizer.
The address, direction, write data and read data are held stable while
the level that qualifies them crosses. These buses are not cut in the
constraints. Every path between the two clocks gets a maximum delay of
one ``core_clk`` period and no hold check, so a bus settles well before
the synchronized level, two or more destination cycles later, can select
it. No multicycle path is planned inside either clock.

Resets
~~~~~~

Each reset pin is asynchronous and active low. It passes a two-stage
reset synchronizer in its own domain (``reset_sync``), and every flop
then resets synchronously, except the registers listed below. The
synchronized core reset is registered again near each unit, so that no
reset net fans out across the die at 1.2 GHz. With ``test_mode`` at 1 the
pin bypasses the synchronizer, so the scan test controls the reset
directly.

The core reset is the decoding pipe's core-domain reset. It is asserted
together for the reference cache, this block and reconstruction, so the
streams always restart at a command boundary. What a reset of each domain
alone does at the ports is given in the interface specification. In
short, a core reset empties the pipeline and the counters and sets the
enable bit, and a configuration reset drops only the ``cfg_clk`` side of
a register access.

The registers in the table below have no reset. Each of them is read only
while a qualifier that does reset says that its content is valid, so no
output or control signal depends on its value after a reset. The macro
wrappers have no reset input at all. Their enables follow the units that
drive them, and from the sixth ``core_clk`` edge after ``core_rst_n``
falls no macro is written or read. In the first edges of a reset a macro
can be written at an unknown address. This does no harm, because the
sequencer marks every window and prediction slot empty in reset, and a
slot is always written before it is read.

====================================  ======================  ==========  ==================  ==================================================
Registers                             Module                  Bits        Qualified by        Why nothing depends on them after reset
====================================  ======================  ==========  ==================  ==================================================
Registered resets (``rst_n_q``,       14 units, and           16          none                Each one loads the synchronized reset and is
``cfg_rst_n_q``)                      ``cfg_bridge`` once                                     therefore low one edge after it.
                                      per clock
Synchronizer stages (``u_stage1``,    ``sync_2ff`` (four)     8           none                The reset synchronizers load the pin. The request
``u_stage2``)                                                                                 and acknowledge synchronizers load ``request`` and
                                                                                              ``core_ack``, which the resets clear, and follow
                                                                                              them two edges later.
Macro enables (``we_q``, ``re_q``,    ``win_bank`` (six),     24          their drivers       ``bw_en``, ``br_en``, ``pw_en`` and ``pr_en`` are
``read_valid_q``)                     ``pred_bank`` (two)                                     0 from the fourth ``core_clk`` edge after
                                                                                              ``core_rst_n`` falls, ``we_q`` and ``re_q`` from
                                                                                              the fifth and ``read_valid_q`` from the sixth.
Macro address and write data          ``win_bank``,           624         ``we_q``, ``re_q``  The macro samples them only while its enable is
(``waddr_q``, ``wdata_q``,            ``pred_bank``                                           high. The window banks' write data follows the
``raddr_q``)                                                                                  stream, which is unknown while its valid is low.
Macro read data (``rdata``)           ``win_bank``,           512 (488)   ``read_valid_q``    It loads only after a read, so it stays unknown
                                      ``pred_bank``                                           until the first one. The read ports and BDOF use
                                                                                              it only in the cycles that their own read
                                                                                              pipelines mark.
Window read data (``rd_data``)        ``win_read`` (two)      360         ``rd_valid``        It loads every cycle. The bank select carries the
                                                                                              reset, so it holds 0 in reset and the banks'
                                                                                              unknown read data after it.
Request fields (``hold_we``,          ``cfg_bridge``,         49 (20)     ``acc_valid``       They load only when a request is launched. Clearing
``hold_addr``, ``hold_wdata``)        ``cfg_clk`` side                                        them in a configuration reset could corrupt a
                                                                                              write that the core is still serving.
Core side of the register port        ``cfg_bridge``,         37          ``request_sync``    They clear while the synchronized request is low,
(``served``, ``acc_valid``,           ``core_clk`` side                                       not in a core reset, so that an access served
``capture``, ``captured``,                                                                    before a core reset completes once. They are 0
``core_ack``, ``core_rdata``)                                                                 three ``core_clk`` edges after the configuration
                                                                                              reset clears ``request``.
====================================  ======================  ==========  ==================  ==================================================

Synthesis removes bits 60 to 63 of the window banks' read data and the
29 write data bits that no register uses, so the netlists hold the
number of bits in parentheses. Because the core side of the register
port follows the request level, both resets must be asserted after
power-up.

Once both resets have been held for six edges of each clock, every flop
outside these registers must be known. The registers in the table may
stay unknown, and every ready and valid output and ``cfg_ack`` must be
known regardless.

Modes
~~~~~

=======  ===========  =============  ==========================  ===================
Mode     ``scan_en``  ``test_mode``  Clocks                      Port budgets
=======  ===========  =============  ==========================  ===================
func     0            0              1.2 GHz and 200 MHz         as in the interface
shift    1            1              both 100 MHz                2.5 ns in and out
=======  ===========  =============  ==========================  ===================

Full scan uses eight chains. Chains 0 to 6 hold the ``core_clk`` flops in
about equal lengths and chain 7 holds the ``cfg_clk`` flops, so no chain
mixes clocks. With about 11,000 flops, a core chain holds about 1,600.
The flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement. Once the clock tree is built,
each chain is reordered so that flops on one leaf net of the tree follow
one another, because a link between two leaves often needs hold buffers
and a link within one leaf almost never does. The reordering keeps the
flops, length and polarity of every chain.

Clock gates are ASAP7 ICG cells behind the ``clock_gate`` wrapper, one
for each unit's idle state, with the test enable on ``scan_en``. Each
unit gate's enable includes its unit's registered reset, because every
flop resets synchronously and a closed gate would otherwise skip the
reset.
The cycles in which each unit counts as idle, and its gate must be
closed, are given in the section Clock gates of the microarchitecture.
Release 1.3 adds gates on the macro ports and on register groups, whose
rules are given in the section Power.

Size
----

The plan's first estimate came before any synthesis. The first
synthesis (SS corner, RVT and LVT, at LANES = 2) replaced it, and set
LANES to 2, because LANES = 3 would add about 6,800 cells to a block
already over the estimate (the choice is recorded in ``runs/lanes.rst``).

=================================================  ==========  ===============
Unit                                               Estimate    First synthesis
=================================================  ==========  ===============
Bilinear, two units                                3,500       8,277
SAD                                                6,000       5,611
Refinement                                         2,000       2,645
Interpolation with border registers, two lists     21,000      21,849
BDOF                                               8,000       12,004
Control, window ports, output, registers           4,000       8,585
Total                                              44,500      58,971
=================================================  ==========  ===============

The last row holds the sequencer, the window writers and read ports, the
output stage, the macro wrappers, the registers and about 1,400
inverters between units. The flops came out as the plan expected (10,637
against about 11,000).
The cells came out 30% over, mostly in BDOF (the history carried between
its four-row steps, the block sums and their pipeline registers) and in
the bilinear units. Placement buffers, taps and hold repair brought the
placed count to 64,606 in release 1.0, against a ceiling of 96,000 in
the limits. The standard cells took 9,088 um2 after scan. Release 1.2
synthesizes to 66,408 cells with 12,564 flops at 833 ps, because
synthesis maps for the shorter period and the timing registers add about
1,700 flops, and places 73,003 cells in 10,902 um2. Release 1.5
synthesizes at the highest effort to 63,502 cells with the same 12,588
flops, and places 68,586 cells: 10,518.7 um2 of standard cells and 640
spare cells of 85.1 um2.

Floorplan
---------

Outline
~~~~~~~

The die is a 4:1 rectangle with its long edges north and south, because
it sits between the reference cache and reconstruction. The outline
follows from the area at 54% utilization, counting cells and macros over
the core area.

* Standard cells, about 7,400 um2 after scan in the plan's estimate, and
  9,088 um2 after scan in the first synthesis (58,971 cells before scan).
* Macros, 8 x 8.36 x 33.6 um = 2,247 um2.
* Core area at 54%, (9,088 + 2,247) / 0.54 = about 21,000 um2.
* A 4:1 die of that area, with the core 2.16 um inside the die edge, is
  302.4 x 75.6 um (264 rows of 0.27 um and 5,520 sites of 0.054 um in
  the core).

The plan's first estimate was 265 x 66 um, from the lower cell estimate.
The outline above came from the first synthesis and held from release
1.0 to release 1.4.

Release 1.5 gives each copy at most 20,575 um2, 90% of that die, at the
same 4:1 shape with the same pins on the same edges. The core height
stays a multiple of 8 rows, so the core is 248 rows of 0.27 um and 5,200
sites of 0.054 um (280.80 x 66.96 um) and the die is 285.12 x 71.28 um
(20,323 um2, 89% of release 1.4's). This outline is fixed at the release
1.5 RTL freeze (``CORE_ROWS`` = 248, ``CORE_SITES`` = 5200 in the flow).

* Its starting utilization is 65.3%: 10,037 um2 of standard cells after
  scan in the release 1.5 synthesis and the 2,247 um2 of macros over
  18,802 um2 of core, against the 54% from which the first outline was
  sized.
* The macro row keeps its size, so all of the lost height comes off the
  rows under the macros. The rows (the core less the macros, their
  halos and the pin channels) cover 15,314 um2, against 17,014 um2 in
  release 1.4.
* Placed standard cells, spare cells, taps and fill left out, must take
  at most 95% of release 1.4's 11,093.4 um2, that is 10,538.7 um2. The
  figure is the ``cells`` line of ``scripts/utilization.tcl`` on release
  1.4's final layout. The target holds at placement and after routing,
  and downsizing on the routed database does not count toward it.
* Global placement spreads cells to a density of 0.70, and the
  floorplan check holds the cells at global placement to 70% of the
  rows. The outline trial of the release 1.4 netlist routed at 72.7% of
  the rows without overflow (``runs/release_1_5_outline.rst``), so the
  trial asks for no cut below 95%.

Macro row
~~~~~~~~~

The eight macros stand in one row along the north core edge, flush with
it. Each is 8.36 um wide and 33.6 um tall, so the row takes about half
the core height, and its signal pins (211 of them, on M4) lie along one
33.6 um side. List 0 takes the west half and list 1 the east half,
mirrored about a gap at the centre between slots 4 and 5.

====  ================================  =====================
Slot  Macro, west to east               Pins face
====  ================================  =====================
1     list 0 bank 0                     east
2     list 0 bank 1                     west
3     list 0 bank 2                     east
4     list 0 prediction buffer          west
5     list 1 prediction buffer          east
6     list 1 bank 2                     west
7     list 1 bank 1                     east
8     list 1 bank 0                     west
====  ================================  =====================

The macros are paired so that the pin sides of each pair face one shared
channel, which gives four channels instead of eight. A channel carries up
to 422 signals of its two macros south. Release 1.0 to 1.4 sized each
channel at 10.37 um from a count of the vertical tracks. Release 1.5
sizes it from a trial global route with the wrapper registers, port
gates and tie cells placed: at 5.18 um (12 macro pitches) the tightest
mouth still had 40, 33 and 45 free tracks of M3, M5 and M7, against a
rule of two of each, and a detailed route of the trial was clean. A row
segment between two macros that is narrower than about 14 um gets no tap
cell, so every channel carries routing only, under a hard placement
blockage, and the width freed goes to the ends of the macro band. The
macro input and output registers sit in the rows just south of the
macros.

Placement regions
~~~~~~~~~~~~~~~~~

The placer is given no region. Each list's interpolation unit (about
2,050 um2 of cells) is larger than the rows under its half of the macro
band (about 2,050 um2 at release 1.5's height, and shared with the
units in the middle), so each list's interpolation and bilinear units
go past the band's end, into the full-height rows at that end of the
core, next to the window banks whose read data they take. In the
release 1.5 layout 99% of each interpolation unit lies there. SAD and
refinement fill the rows under list 0's half of the band, and BDOF, the
output stage and most of the sequencer those under list 1's half. The
``cfg_clk`` logic sits in the west end of the core.

Pins
~~~~

=======  ==============================================  =====  ==================
Edge     Ports                                           Layer  Position
=======  ==============================================  =====  ==================
North    ``win0_*``                                      M5     above list 0 banks
North    ``cmd_*``                                       M5     centre
North    ``win1_*``                                      M5     above list 1 banks
South    ``pred_*``, ``mv_*``                            M5     centre
West     clocks, resets, ``cfg_*``, ``scan_*``,          M4     spread along edge
         ``test_mode``
=======  ==============================================  =====  ==================

The north edge carries 230 signal pins and the south edge 100, at a
48 nm M5 pitch. The north pins lie over the macro row, so their wires
cross it on M5 to M7.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has
M1 follow-pins, M5 and M6 straps, M7 straps where the via stacks to M8
need them, and M8 and M9 straps. The macros' supply pins are on M4 and
join the grid through M5 straps over each macro. The block's supply pins
are its M9 straps.

Static IR drop must stay within 2% of the supply on each rail (14 mV at
the nominal 0.7 V), measured from the block's M9 supply pins at the
activity of the shape workload with the highest power. The chip's own
grid adds its drop above those pins. Each SRAM is counted at 4 mW (an
estimate), and sign-off adds this to the macro's Liberty power, which
charges 1.345 pJ on every edge of both clock pins, about 6.5 mW at
1.2 GHz. Each macro thus draws about 10.5 mW (estimate), about 15 mA
from each rail.

At 1.2 GHz every current rises by at least the clock ratio, and the
release 1.1 grid gave 2.07% on VSS at a window bank in the first trial
layout, with every other check passing. The grid is therefore
reinforced in two places.

* Over each macro the M5 straps stand at a 1.35 um pitch, which also
  doubles the vias down to the macro's M4 rails, and two M7 pairs of
  0.544 um at a 5.4 um pitch join the M6 straps to M8 beside the cell
  grid's own M7. The macros' rails were the worst points of both rails.
* The cell grid's M5 straps stand at a 2.7 um pitch instead of 5.4 um.
  The M1 rails are 18 nm wide, about 70 ohm a micron, and a row that
  starts beside a macro is fed only from the first strap past its end.
  At 5.4 um a clock buffer about 4 um along such a rail stub took VDD to
  2.23%, of which about 11 mV was the rail alone.

With both, the release 1.2 layout gives about 1.1% on VDD and 1.3% on
VSS, worst again at a window bank (figures of the release run are in the
README). The M5 and M7 straps take tracks that the signals crossing the
macro row also use, so the route margin report is read with every grid
change (``runs/route_margin.rst``). The denser M5 straps also add via
stacks down to M1 along every strap.

Timing and Vt
-------------

The long paths are the 8-tap multiply-add trees, the SAD adders and
accumulators, the BDOF sums and the vx and vy derivation, and the
refinement steps above. Each tree is pipelined in the RTL before layout,
with a register at every macro input and output. The window data and
operand buses run along the macro row and cross the short dimension of
the outline, so the pipeline registers of a bus are placed near its macro
and its consumer.

Synthesis and placement map to RVT and LVT cells. From the clock tree
on, each setup repair uses LVT first, and SLVT enters only where that
repair leaves endpoints below its margin: the cells on their worst paths
are swapped to the SLVT flavour of the same footprint. After routing, a
Vt recovery stage moves LVT and SLVT cells back to RVT, and SLVT to LVT,
where slack allows. After closure at most 35% of standard cells are SLVT
and at least 30% are RVT, with setup and hold still met at both corners.
We aim at no more than 30% SLVT and at least 35% RVT, so that a later
ECO stays within the limits. The shares are counted over the final
netlist without taps, fill and decap, and reported with the timing. Each
layout stage reports its own shares.

Power
-----

Release 1.3 keeps the 1.2 GHz grade and every other target of release
1.2, and lowers the power with clock gates on the macro ports and on
register groups. Power is taken at TT in ``func``.

=============================================  ===========================================
Case                                           Limit
=============================================  ===========================================
Each shape workload (16x16, 16x8, 8x16 and     90 mW (estimate)
8x8 CUs)
Standard cells alone, each shape workload      27 mW
No CU in flight, ``core_clk`` running          45 mW (estimate), of which 32 mW is the SRAM
                                               allowance of 4 mW a macro
=============================================  ===========================================

The macro figures rest on the SRAM abstract and are estimates. The
abstract has a typical Liberty view and no power view, so each macro is
counted at its Liberty power plus 4 mW. That Liberty view charges
1.345 pJ on every edge of each clock pin (``rclk`` and ``wclk``), enabled
or not, so a macro port saves power in the estimate only when its clock
stops. The standard-cell figure does not depend on the abstract.

Each figure comes from the sign-off's power check on the final netlist
and its extracted parasitics, with the activity of a testbench run. The
workload run of each shape gives that shape's figure, and its total less
its macro power gives the standard cells. Sign-off runs the shape
workload with the highest power and holds its ``power_mw`` to 90 mW as a
goal of the sign-off configuration. The other three shapes are recorded
from runs of their own. The idle figure is the power check over
the 16x16 workload run (``+test=workload``) from 27,300 to 28,900 ns,
given to the check as ``from_ns`` and ``to_ns``. That stretch of 1,923
cycles lies after the run's last output beat. The sequencer is idle
throughout, no register access comes, and no unit gate or macro port
opens, while ``core_clk`` runs at the bench period.

Clock gates
~~~~~~~~~~~

Every gate is an ICG behind the ``clock_gate`` wrapper, and the gates
are listed in the section Clock gates of the microarchitecture. The new
gates follow these rules:

* A macro port's clock is gated on the registered enable that the macro
  samples on that edge, so the macro sees an edge in every cycle in
  which it acts. ``scan_en`` opens the gate.
* A register group's gate opens on the group's load enable or while the
  unit's registered reset is asserted, as the unit gates do, so that
  every flop behind it still takes its synchronous reset.
* The pin and read data registers of the macro wrappers have no reset
  (see Resets). Their gates open on the load enable alone and stay
  closed through a reset, because the enables come from registers that
  reset.
* No port input reaches a gate enable. The ICG enable setup is longer
  than a flop's, and the gated clock arrives earlier than the
  registers' clock, so a port path through a gate enable does not fit
  the port's share. Queue storage is gated on its registered push, and
  registers loaded on a pop stay ungated or are gated on a registered
  superset of the pop.
* Each register gate has an RTL assertion that, while the gate is
  closed, the group's ungated next value equals its present value. It
  is checked in every testbench run and in the four-state run.

Counter freeze
--------------

Release 1.4 adds a freeze bit to CONTROL (bit 2) and sets the ID
revision to 3. While freeze is 1 the four counters hold their values and
their events are not counted, so software can set freeze, read the four
counters as one snapshot and clear freeze. The bit, the cycle in which a
write acts and the requests that can meet it are specified in the
`interface <interface.rst>`_ under Freeze. Nothing else seen at the ports
or registers changes.

The change is made as an ECO on the signed-off release 1.3 layout, as a
late change to a hardened block is made. At release 1.4 (``2ae3f25``)
the release 1.3 RTL, testbench and scripts stay as they are, so ``make``
still rebuilds that database, and the RTL and testbench changes are
patches applied to copies of them. Release 1.5 folds the patches into
the sources and lays the block out again. A scripted stage synthesizes the patched RTL
with the base's settings, finds the registers whose next state differs
and the new flops by comparing the two netlists, copies their fan-in
cones into the release 1.3 routed database, removes the gates left dead,
and places, routes and repairs only the new cells and nets. Release 1.3
has no spare cells, so new cells go into free sites on every layer, and
no start cell moves.

The patch adds two flops. The freeze bit sits in ``cfg_regs`` on that
unit's gated core clock. Write data bit 2 was never read before, so
synthesis had removed the bridge's held copy of it (``hold_wdata[2]``, on
``cfg_clk``), and the ECO adds it back. Each new flop joins the nearest
scan chain of its own clock, so two chains gain a flop and change their
polarity. The integration notes give the new chain lengths.

=============================================  ===========================================
Target of the ECO                              Limit
=============================================  ===========================================
Start cells moved                              none
Cells added                                    at most twice the cells of the synthesized
                                               cones
Setup and hold, both corners, both modes       met, as in release 1.3
Power, each shape workload                     90 mW (estimate)
IR drop, Vt mix, cell ceiling                  as in release 1.3
Throughput                                     the release 1.3 figures, unchanged
=============================================  ===========================================

The ECO has its own sign-off configuration with the same limits and a
comparison of the final layout with the release 1.3 one, which keeps
ports, pins and their order, the outline, the placement and the clock
tree, except for the two new flops and the removed cone cells. Our own
equivalence check proves the ECO's final netlist equal to the release
1.3 one from reset wherever freeze stays 0.

Verification
------------

A reference model (``model/weaver_model.py``) implements the algorithm
description, and ``model/gen_cases.py`` writes the test cases into
``tests/cases/``. Both come before the RTL. The self-checking top-level
testbench (``tb/weaver_dmvr_tb.sv``) is written from the interface
specification by someone other than the RTL's author. It matches
prediction beats by their tag, checks vector beats in order and skips the
subblocks that a case lists as spoiled.

=============  ==========================================================
Run            What it drives and checks
=============  ==========================================================
workload       sustained 16x16 subblocks with DMVR and BDOF on, no stalls,
               prints the cycles per subblock and gives the activity for
               power
random         random CU sizes, flags and vectors, random stalls on every
               port
hpel           half-sample filter index set, refined phase 8 on each axis
border         refined phases 8 to 15 for the border samples, refined
               offsets of 1 and 2 whose reads reach the clamp, windows
               whose outer ring differs from the padding
sadband        minimum SAD between the early exit threshold and the BDOF
               threshold
extremes       vectors at the edges of the search and of the clips,
               intermediate samples at both ends of their range
misframe       short and long windows, checks the framing error and every
               later subblock
regs           every register, same-cycle cases of the interface
               specification
core_reset     core reset alone in mid-traffic and at each phase of a
               register access, traffic restarted without a register
               write, an access in the first cycle after the reset
cfg_reset      configuration reset alone in mid-access, core traffic
               carrying on, an access in the first cycle after the reset
=============  ==========================================================

Every one of these runs is kept as it was in release 1.0 and must pass
unchanged, except that the ID register reads the new revision. This
shows that a release 1.0 stream gives the same output. Release 1.1 adds
the runs below.

====================  ===================================================
Run                   What it drives and checks
====================  ===================================================
workload_16x8         sustained 16x8 subblocks with DMVR and BDOF on, no
                      stalls, prints the cycles per subblock
workload_8x16         the same with 8x16 subblocks
workload_8x8          sustained 8x8 CUs, prints the cycles per CU
shapes                random CUs of every size from 8x8 to 128x128,
                      random stalls on every port, the tags of 8-wide
                      CUs
border_narrow         border and phase cases of the narrow windows, outer
                      rings that differ from the padding
sadband_narrow        the SAD band between the early exit and BDOF
                      thresholds for 16x8 and 8x16
slot_reuse            each narrow shape with BDOF on in a prediction slot
                      just used by a 16x16 subblock with other samples
small_after_refined   8x8 CUs back to back after a refined subblock, with
                      ``mv_ready`` and ``pred_ready`` held low
shape_error           windows whose shape flags differ from their
                      command, and commands with a size bit and a
                      non-zero size code
narrow_reset          a core reset in the middle of a narrow window, and
                      an access in the first cycle after it
====================  ===================================================

Assertions in the RTL check the refinement budget, that the two lists
stay in step, and one prediction buffer write a cycle. The testbench runs
at LANES = 2 and 3.

Sign-off checks the testbench on the RTL and the netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at SS
and FF with extracted parasitics, port budgets, electrical rules, the
layout, the power grid, IR drop, DRC and LVS. Our own scripts cover the
rest: a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the Vt
shares, and the floorplan and scan targets.

Estimates in this document are marked as such. Measured figures are
recorded in ``runs/`` with the run that gave them, and the README keeps
the current ones.
