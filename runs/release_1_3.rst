Release 1.3 power recovery
==========================

Release 1.3 keeps the release 1.2 function, outline and 833 ps period
and recovers power with clock gates. Before choosing any gate we
measured where the release 1.2 layout spends its power, unit by unit,
and how often each macro port and each existing unit gate is enabled.

Power of release 1.2 by unit and kind
-------------------------------------

All power figures below come from the sign-off power check on the
release 1.2 layout (built from the RTL and flow of commit ``e6e1a9f``,
the same ``final.def`` as the release 1.2 record run), one run for each
shape workload at the bench period of 832 ps::

  signoff run signoff/weaver_dmvr.toml --only power -j 2 -D power_run="+test=workload_16x8" --out build/pw_r12_16x8

The runs are ``pw_r12_16x16``, ``pw_r12_16x8``, ``pw_r12_8x16`` and
``pw_r12_8x8``. Each passed its power items (100% of 300,711 pins
annotated), and the 16x16 run gives the same ``power_mw`` as the
release 1.2 record run (``record_r12``), 115.557 mW. The runs used two
threads so that the duty simulations could build beside them on a
third.

======================  ======  ======  ======  ======
Figure (mW)             16x16   16x8    8x16    8x8
======================  ======  ======  ======  ======
``power_mw``            115.56  113.93  112.97  112.32
Macros, Liberty         53.12   53.07   53.08   53.04
Macros, allowance       32.00   32.00   32.00   32.00
Standard cells          30.44   28.86   27.89   27.29
Clock tree              5.64    5.54    5.33    5.49
Registers               15.56   14.98   14.45   14.64
Unit gates (ICG)        0.027   0.026   0.026   0.023
Combinational           9.21    8.31    8.09    7.14
Leakage (in the above)  1.05    1.05    1.05    1.06
Workload time (ns)      29,118  18,659  16,312  12,870
======================  ======  ======  ======  ======

The kinds come from ``scripts/power_table.py``, which sums
``power/instances.tsv`` of a run. A clock buffer or inverter is any
cell that the clock nets of ``core_clk`` and ``cfg_clk`` pass through
in ``build/weaver_dmvr/final.def``. Its power is shared over the units
by the register clock pins below it, and a unit gate passes on the pins
of its own subtree. Registers are the DFF, scan DFF and latch cells.
Buffers without hierarchy (hold, repair and port buffers) are charged
to the unit that most of their loads belong to. The clock tree plus
the ICGs equal the check's ``clock_power_mw`` and the registers its
``sequential_power_mw``. Note that ``instances.tsv`` gives each macro
its Liberty power only, and ``power_mw`` adds the 4 mW allowance of
each of the eight macros on top. The script stops on any line it
cannot read. It was seen to fail on a copy of ``instances.tsv`` with a
line cut to five fields, with a ``nan`` figure and with a missing
folder, and on a DEF path that named a file without a NETS section.

Three quarters of the block is the macros, and their Liberty power does
not follow the workload. The macro Liberty model charges 1.345 pJ on
both edges of ``rclk`` and of ``wclk`` and has no condition on the
enables, so each port costs 3.23 mW at 832 ps whether it is used or
not. Of the 6.62 to 6.67 mW that each macro draws in ``pw_r12_16x16``,
6.47 mW is these two clock pins.

Standard cells by unit
~~~~~~~~~~~~~~~~~~~~~~

Standard-cell power of each unit in mW (macros excluded). The kind
columns are for the 16x16 run; the last four columns give the unit's
total in each run. ``g_win_bank[k].u_bank0`` and ``u_bank1`` are the
list 0 and list 1 wrappers of window bank k.

=====================  ==========  =========  =============  =====  =====  =====  =====
Unit                   Clock tree  Registers  ICG and logic  16x16  16x8   8x16   8x8
=====================  ==========  =========  =============  =====  =====  =====  =====
u_interp1              0.996       3.014      1.365          5.374  5.408  4.818  6.650
u_interp0              1.034       2.977      1.352          5.363  5.339  4.977  6.755
u_bdof                 0.884       2.818      1.537          5.238  4.568  4.319  2.632
u_bilinear1            0.122       0.460      1.150          1.731  1.467  1.395  0.660
u_sad                  0.218       0.683      0.823          1.724  1.384  1.489  0.082
u_bilinear0            0.137       0.474      1.096          1.706  1.451  1.378  0.654
u_out                  0.313       0.646      0.139          1.098  1.069  1.073  1.062
u_win_read1            0.125       0.484      0.275          0.884  0.837  0.823  0.769
u_win_read0            0.125       0.468      0.256          0.849  0.804  0.776  0.730
u_seq                  0.246       0.502      0.038          0.787  0.822  0.805  0.826
u_pred_bank0           0.142       0.252      0.152          0.547  0.514  0.517  0.518
g_win_bank[0].u_bank1  0.130       0.268      0.117          0.516  0.526  0.567  0.626
u_win_write0           0.107       0.284      0.124          0.515  0.538  0.592  0.695
g_win_bank[0].u_bank0  0.129       0.268      0.118          0.515  0.525  0.565  0.625
g_win_bank[2].u_bank0  0.132       0.276      0.100          0.508  0.515  0.549  0.596
u_win_write1           0.100       0.286      0.119          0.505  0.527  0.581  0.682
g_win_bank[1].u_bank1  0.130       0.267      0.106          0.503  0.509  0.542  0.590
g_win_bank[1].u_bank0  0.132       0.267      0.100          0.498  0.505  0.539  0.588
g_win_bank[2].u_bank1  0.131       0.272      0.093          0.495  0.501  0.533  0.575
u_pred_bank1           0.142       0.253      0.085          0.479  0.447  0.454  0.435
u_cfg_regs             0.107       0.240      0.020          0.367  0.354  0.349  0.337
u_cfg_bridge           0.041       0.072      0.001          0.114  0.114  0.114  0.114
u_refine               0.020       0.031      0.054          0.104  0.113  0.110  0.062
top (ports)            0.000       0.000      0.017          0.017  0.014  0.015  0.017
u_core_reset           0.002       0.003      0.000          0.005  0.005  0.005  0.005
u_cfg_reset            0.000       0.000      0.000          0.001  0.001  0.001  0.001
=====================  ==========  =========  =============  =====  =====  =====  =====

The two interpolation lists and BDOF take 16 of the 30 mW. Units whose
gate is closed for a whole run still show some clock tree (``u_sad`` in
the 8x8 run), which is the free-running buffers ahead of their gate.

Largest register groups
~~~~~~~~~~~~~~~~~~~~~~~

A register group is the flops of one name with the bit index stripped.
Its clock power is estimated as the flops' internal power, which holds
the clock pin, plus the unit's clock tree shared evenly over the unit's
flops. This overstates the clock part where the data toggles often, so
it is an upper bound for what a gate could save. From ``pw_r12_16x16``:

==================================  =====  ========  ========
Register group                      Flops  Total mW  Clock mW
==================================  =====  ========  ========
u_interp0.g_border_slot[0].store    512    0.407     0.601
u_interp0.g_border_slot[1].store    512    0.407     0.601
u_interp1.g_border_slot[1].store    512    0.407     0.594
u_interp1.g_border_slot[0].store    512    0.407     0.594
u_win_read1.rd_data                 180    0.468     0.488
u_win_read0.rd_data                 180    0.450     0.478
u_bdof.partial                      200    0.294     0.332
u_sad.cost                          425    0.209     0.297
u_bdof.term                         139    0.215     0.240
u_sad.pair_sum                      220    0.181     0.202
u_seq.entry0                        89     0.130     0.191
u_seq.command                       89     0.130     0.190
u_seq.entry1                        89     0.127     0.188
g_win_bank[k].u_bank*.rdata         60     0.123     0.170 (each of 6)
g_win_bank[k].u_bank*.wdata_q       64     0.121     0.169 (each of 6)
u_pred_bank*.rdata, wdata_q         64     0.116     0.168 (each of 4)
u_interp*.coef_h, coef_v            64     0.054     0.077 (each of 4)
==================================  =====  ========  ========

Duties from simulation
~~~~~~~~~~~~~~~~~~~~~~

``make duty`` builds the locked testbench with a probe beside it
(``scripts/duty_probe.sv``), which reads the dut by hierarchical
reference. It runs the four shape workloads at LANES = 2 and, from a
copy of the top as ``make bench-lanes3`` makes it, at LANES = 3, and
``scripts/duty_table.py`` writes the tables to ``build/duty/duty.rst``.
Shares are of the core cycles from the core reset release to the end
of each run, the same span as the power runs. All runs passed, and
the figures below are from ``make duty`` at commit ``b02033d``.
``scripts/duty_table.py`` was seen to fail on a log with an altered
probe line and on a missing log.

======================  =====  =====  =====  =====  =====  =====  =====  =====
Share of cycles (%)     LANES = 2                   LANES = 3
----------------------  --------------------------  --------------------------
Signal                  16x16  16x8   8x16   8x8    16x16  16x8   8x16   8x8
======================  =====  =====  =====  =====  =====  =====  =====  =====
Sequencer busy          93.3   89.5   88.0   84.8   92.2   87.8   86.4   84.0
Window bank read        83.3   75.0   71.6   62.2   80.9   71.5   67.8   49.3
Window bank write       13.4   14.3   18.4   27.0   15.6   16.6   20.8   28.5
Prediction read         47.6   35.6   32.7   16.6   55.3   41.3   37.1   17.5
Prediction write        19.0   14.3   16.4   16.6   22.1   16.6   18.5   17.5
Gate ``u_bdof``         68.4   63.1   56.2   41.5   79.6   73.3   63.7   43.8
Gate ``u_cfg_regs``     93.3   89.6   88.1   84.9   92.2   87.9   86.5   84.0
Gate ``u_bilinear0/1``  30.3   24.1   27.6   0.0    35.3   28.0   31.3   0.0
Gate ``u_refine``       4.2    6.3    5.1    5.2    4.9    7.3    5.8    5.5
Gate ``u_sad``          31.2   25.5   29.1   0.0    36.3   29.6   33.0   0.0
Gate ``u_interp0/1``    58.9   59.9   54.2   76.8   52.2   53.4   48.1   64.6
======================  =====  =====  =====  =====  =====  =====  =====  =====

The read and write shares are those of ``re_q`` and ``we_q`` in the
wrappers. All six window banks read together, and their writes differ
by at most 1.1 points between banks (the table gives bank 0). The two
prediction buffers move together, as do the two lists' gates. The
``u_cfg_regs`` gate is open whenever the sequencer is busy, because the
busy event feeds its enable to count BUSY_CYCLES.

A window read always enables all three banks (``br_en`` is
``{3{request}}`` in ``win_read``). The search takes positions 3 to 15
of a word 0 read and 5 to 17 of a word 1 read (``dmvr_bilinear``), so
it needs all three words. The interpolation takes the LANES + 7
positions in its ``pick`` register, at most 14 of the 18, and the probe
counts the words they fall in, leaving out the places of lanes that a
short last strip does not use.

.. list-table::
   :header-rows: 1

   * - LANES
     - Shape
     - Search reads
     - Banks each
     - Interpolation reads
     - Banks each
     - Needing 2 / 3 banks
     - Banks per read, all reads
   * - 2
     - 16x16
     - 19,968
     - 3.00
     - 38,272
     - 2.33
     - 25,829 / 12,443
     - 2.56
   * - 2
     - 16x8
     - 9,600
     - 3.00
     - 24,000
     - 2.34
     - 15,840 / 8,160
     - 2.53
   * - 2
     - 8x16
     - 9,600
     - 3.00
     - 18,400
     - 2.25
     - 13,800 / 4,600
     - 2.51
   * - 2
     - 8x8
     - none
     - \-
     - 19,200
     - 2.25
     - 14,400 / 4,800
     - 2.25
   * - 3
     - 16x16
     - 19,968
     - 3.00
     - 28,704
     - 2.43
     - 16,261 / 12,443
     - 2.67
   * - 3
     - 16x8
     - 9,600
     - 3.00
     - 18,000
     - 2.45
     - 9,840 / 8,160
     - 2.64
   * - 3
     - 8x16
     - 9,600
     - 3.00
     - 13,800
     - 2.33
     - 9,200 / 4,600
     - 2.61
   * - 3
     - 8x8
     - none
     - \-
     - 14,400
     - 2.33
     - 9,600 / 4,800
     - 2.33

No interpolation read needs only one bank. Reading only the needed
banks would cut the window bank reads by 15% (16x16) to 25% (8x8) at
LANES = 2. It saves nothing under the present macro Liberty unless the
read clock is gated as well.

Macro ports
~~~~~~~~~~~

Each port's clock pin costs 3.23 mW at every cycle (1.345 pJ on both
edges at 832 ps). A clock gate on the port that follows its registered
enable (``re_q`` or ``we_q``, which the macro samples) would remove
that power in the cycles with the enable low. From ``pw_r12_16x16`` and
the LANES = 2 duties:

=======================  =====  ====  =========  ======
Ports                    Count  Duty  Clock mW   Saving
                                      per port   mW
=======================  =====  ====  =========  ======
Window bank write        6      13%   3.23       16.8
Prediction buffer write  2      19%   3.23       5.2
Prediction buffer read   2      48%   3.23       3.4
Window bank read         6      83%   3.23       3.2
=======================  =====  ====  =========  ======

Each saving is the clock pin power times the share of cycles with the
enable low, less 3 uW for each added ICG. At 28.6 mW in the 16x16 run
this is more than all register gating below put together, and it grows
on the small shapes (8x8 window reads are enabled 62% of cycles). The
figure rests on the macro model's Liberty, which charges the clock
alone, so it must be confirmed against the real memory's power view
before the release counts on it.

Idle power
~~~~~~~~~~

The probe reports every stretch of at least 1,200 core cycles in which
the sequencer's ``idle`` status is high, which holds only with no
command queued, no CU in flight (``in_flight`` zero), no search
starting and no motion vector pending. It also reports the quiet part
of each stretch, in which no register access is made and the
``u_cfg_regs`` gate is closed. In the ``+test=workload`` run, the
sequencer is idle from 27,260.9 ns to the end at 29,117.6 ns, after the
last output, and quiet from 27,261.7 ns to 28,939.9 ns (2,017 cycles).
In that quiet stretch no unit gate opened and no macro port was
enabled, while ``core_clk`` kept running.

The idle power was measured with the power check over 27,300 to
28,900 ns of that run, from a scratch configuration
``build/pw_idle_r12.toml`` that includes ``signoff/weaver_dmvr.toml``
and sets only these keys::

  name = "weaver_dmvr"
  [power]
  from_ns = 27300
  to_ns = 28900

run as ``signoff run build/pw_idle_r12.toml --only power -j 2 -D
power_run="+test=workload" --out build/pw_r12_idle``.

The check passed with 100% of the pins annotated and noted that the
activity was counted from 27,300 to 28,900 ns of the run's 29,117.6 ns.
The idle column is ``pw_r12_idle`` and the 16x16 column ``pw_r12_16x16``:

==================  ===========  ============
Figure (mW)         Idle         16x16
==================  ===========  ============
``power_mw``        94.89        115.56
Macros, Liberty     52.76        53.12
Macros, allowance   32.00        32.00
Standard cells      10.13        30.44
Clock tree          2.61         5.64
Registers           5.54         15.56
Unit gates (ICG)    0.004        0.027
Combinational       1.98         9.21
==================  ===========  ============

An idle block thus draws 82% of its busy power, and 85 of its 95 mW is
the macros, whose clock pins run on although no port is enabled. Of
the 10.1 mW of standard cells, the eight wrappers take 4.0 mW, of which
1.1 mW is their clock tree. Their address and data registers load on
every cycle, and the window writers' registers follow the random words
that the testbench drives on the idle window ports. ``u_seq`` draws
more idle (1.32 mW) than busy (0.79 mW), because ``command`` and both
FIFO entries load ``cmd_data`` on every cycle while the block is ready
and empty, and the testbench drives random data on that bus while
``cmd_valid`` is low. Ranks 2, 4 and 5 below address these.

Register gating candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~

These groups have the largest clock power among those whose load
enable is not high every cycle. The load enable is read from the RTL,
and its share of cycles comes from the probe (16x16, LANES = 2). The
saving is the group's clock power times the share of the clocked cycles
with the enable low, less 3 uW for each ICG, which is the power of the
larger existing unit gates in ``pw_r12_16x16`` (``u_bdof`` 2.7 uW,
``u_interp1`` 2.7 uW). Groups already behind a unit gate count only the
cycles that gate lets through.

.. list-table::
   :header-rows: 1

   * - Rank
     - Register groups
     - Load enable
     - Enable high
     - Clock mW
     - Saving mW
   * - 1
     - ``u_interp0/1.g_border_slot[0/1].store``, 512 flops each
     - ``write_slot`` and any of ``take_left``, ``take_right``, ``take_top``, ``take_bottom``
     - 7.1% (gate 58.9%)
     - 2.39 (4 groups)
     - 2.09
   * - 2
     - ``wdata_q`` and ``waddr_q`` of all eight wrappers
     - ``we`` (new, loaded every cycle today)
     - 13.4% window, 19.0% prediction
     - 1.48 (8)
     - 1.24
   * - 3
     - ``u_interp0/1.coef_h`` and ``coef_v``
     - ``start_q`` (new, the phase moves only at a start)
     - 0.3% (gate 58.9%)
     - 0.31 (2 lists)
     - 0.30
   * - 4
     - ``u_seq.entry0`` and ``entry1``
     - ``entry_open0`` and ``entry_open1`` (tighter with ``push``, 0.04%)
     - 11.0%, 7.5%
     - 0.38 (2)
     - 0.34
   * - 5
     - ``u_seq.command``
     - ``ready_q`` (tighter: ``take``, 0.08%)
     - 11.0%
     - 0.19
     - 0.17
   * - 6
     - ``u_pred_bank0/1.rdata``
     - ``read_valid_q``
     - 47.6%
     - 0.34 (2)
     - 0.17
   * - 7
     - ``u_win_read0/1.rd_data``
     - ``request_q3`` (new, loaded every cycle today)
     - 83.3%
     - 0.97 (2)
     - 0.16
   * - 8
     - ``rdata`` of the six window bank wrappers
     - ``read_valid_q``
     - 83.3%
     - 1.02 (6)
     - 0.15
   * - 9
     - ``u_win_write0/1.word_data``
     - ``port_ready_q``
     - 48.9%
     - 0.30 (2)
     - 0.15
   * - 10
     - ``u_sad.cost``
     - ``start`` or ``stage_valid[1]``
     - 24.1% (gate 31.2%)
     - 0.30
     - 0.07

Together they come to about 4.8 mW in the 16x16 run, against 28.6 mW
for the macro port clocks. The ``coef`` enable share is taken from the
104 starts of each list and was not probed. The tighter enables of
ranks 4 and 5 would change what an empty FIFO entry holds, so they need
a check that nothing reads an entry before a push. ``u_bdof.partial``
and ``term``, ``u_sad.pair_sum`` and ``u_out.out_data`` load on every
cycle their clock runs and are left out.

Not measured
~~~~~~~~~~~~

- Glitch power is not counted by the power check, and the macro power is
  only what Liberty and the 4 mW allowance state.
- The duties at LANES = 3 are from RTL simulation only; there is no
  LANES = 3 layout, so no power was measured for it.
- The register clock power is an estimate from instance power, since
  the report has no power per pin.
- ``u_out.queue_data`` (0.13 mW each) loads while its entry is free;
  its enable was not probed.

Gates chosen
------------

The table above decided the gates. The macro clocks come first, since
they are three quarters of the block and their Liberty power does not
follow the enables. Every macro port now takes its clock through a
gate on the registered enable that the macro samples, and the wrapper's
pin and read data registers load only on their own enables. Window
reads enable only the banks of the words in use. Inside the units, the
register groups that load in a small share of their unit's cycles got a
gate of their own, with the unit's registered reset in the enable. The
microarchitecture (section Clock gates) lists all 67 gates.

==================================  =====  ==========================================
Gates                               Count  Enable
==================================  =====  ==========================================
Unit gates (release 1.2)            8      unit busy or registered reset
Macro port gates                    16     ``re_q`` or ``we_q`` of the wrapper
Wrapper pin and read data gates     24     ``we``, ``re``, ``read_valid_q``
Window read data                    2      ``request_q3`` or registered reset
Border store slots                  4      border take for the slot, or reset
SAD cost rows                       5      row accumulation or start, or reset
BDOF block sums and flows           5      block load or add, flow valid, or reset
Event counters                      3      event or CONTROL write, or reset
==================================  =====  ==========================================

A further set was built and simulated but left out: gates on the
sequencer's command register and FIFO entries, the window writers'
input word and write data and the output tile buffer. On a layout of
their own they took the 16x16 workload from 80.0 to 78.9 mW. The tile
gate's reset term cannot be seen at the ports, because the tile is
written before it is read, and the mutant run drew exactly that term
(``'!rst_n_q' stuck at 0`` in ``u_out.tile_enable``). It survived, and
the mutants of the whole design fell to 25 of 30, under the bar of 26.
The standard cells meet their 27 mW without these gates, so the set
stays out. In idle it would have saved nothing, because the FIFO is
empty and ready and its enables stay high.

Clock tree with gated macro pins
--------------------------------

Release 1.2 took the sixteen macro clock pins off before the tree was
built and hung each macro on a buffer fed from the tree of its own
wrapper registers, so that the macro was clocked about 30 ps before
them. The port gates now sit in that place. ``flow/cts.tcl`` takes the
gates' clock inputs off before the tree is built and climbs the
wrapper's ungated tree from its leaf until the macro pin arrives at
least 30 ps before the mean of the wrapper's registers.

The first layout of the wrapper gates showed that the wrapper's
``ICGx1`` cannot drive a macro clock pin. Each macro climbed to the
clock port itself and still arrived late: 297 to 461 ps against 291 to
384 ps for its registers. A probe on that tree gave, for the read gate
of ``u_pred_bank1``:

=================  ==================
Gate cell          Macro pin arrival
=================  ==================
ICGx1, RVT         463.9 ps
ICGx2, LVT         320.1 ps
ICGx3, LVT         299.6 ps
ICGx4, LVT         294.5 ps
ICGx2, SLVT        293.0 ps
=================  ==================

The flow now swaps each port gate to ``ICGx3_ASAP7_75t_L``, the LVT of
the tree's own buffers, and keeps the earliest feed where none is early
enough. Every macro then found a feed: the macros arrive 30 to 115 ps
before their registers.

The first layout with every gate stopped at global route on one M5
edge, one track over, just below list 0 bank 1. The flow had moved
each port gate to the mouth of its macro's pin channel, beside the
shared tie cells, as it did with the release 1.2 buffers. Two gates a
macro there crowded the channel. The gates now stay where placement
put them, next to their pins, and the next layout routed with no
overflow.

Four-state check
----------------

The locked four-state bench of release 1.1 counts eight clock gates and
wants every gate open while the core reset is held. The gated design
fails it on both rules and on nothing else: ``make xcheck-locked`` gives
81 errors, one for the count (67 against 8) and one for each of the 40
memory gates, which stay closed in reset. Those gates clock only
registers without a reset, and their enables come from registers that
reset, so a closed gate in reset is the intended behaviour. The bench
is locked, so the run stays as a listed miss in ``tb/pending``. The
bench was removed in release 1.4, with ``make xcheck-locked`` and its
row of ``tb/pending``, and the gated bench below is the four-state
check from then on.

``tb/xcheck/gated_xcheck_tb.sv`` is that bench with the two rules of
this release: 67 gates in three classes (8 unit, 19 register and 40
memory gates), the unit and register gates open in reset and the
memory gates closed. Nothing else differs. The four-state targets run
it on the RTL, the synthesized and the final netlist. ``make
xcheck-test`` shows it failing on an RTL copy whose border gate lacks
its reset term and whose macro port gate is held open:

::

   XCHECK FAIL at 6.500 ns: clock gate xcheck_tb.dut.u_interp0.g_border_slot[0].u_border_gate.u_icg.u_gate_reset_check has enable 0 during the core reset
   XCHECK FAIL at 6.500 ns: clock gate xcheck_tb.dut.g_win_bank[0].u_bank0.u_read_gate.u_icg.u_gate_reset_check has enable 1 during the core reset

In the same copy the border gate's hold assertion fired 40 times, since
it stays on through the reset. The RTL copies of ``xcheck-test`` had
read only the sequential cell models since release 1.1, so they failed
to build on the reset synchronizer's cells and the target could not
pass; they now read every cell model.

Gate assertions
---------------

Each register gate's assertion reads the enable wire that drives the
gate. The first version read the gate instance's own ``enable`` pin by
a hierarchical path. The simulators took it, but the sign-off's RTL
check refused it ("hierarchical reference across preserved module
boundary") and failed on the first trial. ``make late-gate-test``
takes the 12 gate instances of the source that clock registers (the 19
register gates and the 24 wrapper pin and read data gates once the
generate loops and wrappers are elaborated), and builds for each a copy
of the RTL in which its enable wire is driven through one more flop. It
runs the testbench until the gate's assertion reports, and the same
copy with the enable on time must not report. Every one of the 12 was
caught in the workload run, for example::

   LATE GATE PASS rtl/interp_list.v u_border_gate: enable border_enable delayed on gclk, "border store changes behind its closed gate" in run workload
   LATE GATE PASS rtl/win_bank.v u_write_input_gate: enable write_input_enable delayed on clk, "window bank write inputs change behind their closed clock gate" in run workload

The macro port gates carry no such assertion, because the macro does
nothing on an edge with its enable low.

Release layout
--------------

The release layout was built from the RTL and flow of ``5103639`` at
eight threads. Its sign-off record run (``build/signoff/record``) gave
``SIGNOFF PASS`` with 28 checks passed and renewed
``runs/signoff.csv``. The power of each shape workload and of the idle
window comes from ``make power-runs`` on the same layout, each in its
own run (``build/signoff/power_workload``, ``power_workload_16x8``,
``power_workload_8x16``, ``power_workload_8x8`` and ``power_idle``).
All figures are estimates, because the macros' share rests on the SRAM
abstract.

=========================  ======  ======  ======  ======  ======
Figure (mW)                16x16   16x8    8x16    8x8     Idle
=========================  ======  ======  ======  ======  ======
``power_mw``               80.08   75.77   75.25   71.52   39.40
Macros, Liberty            21.98   19.50   19.61   17.52   1.03
Macros, allowance          32.00   32.00   32.00   32.00   32.00
Standard cells             26.09   24.27   23.63   22.00   6.37
Clock tree                 4.52    4.38    4.29    4.24    1.94
ICG                        0.30    0.27    0.28    0.25    0.03
Registers                  12.48   11.75   11.48   11.03   3.16
Combinational              8.79    7.87    7.60    6.48    1.24
Release 1.2, ``power_mw``  115.56  113.93  112.97  112.32  94.89
Release 1.2, std cells     30.44   28.86   27.89   27.29   10.13
=========================  ======  ======  ======  ======  ======

The 16x16 workload stays the highest, so the sign-off's power and IR
drop stay on it, now with the goal of 90 mW on ``power_mw``. The plan
had expected the 8x16 workload's macros to draw more than the 16x16
workload's once the ports were gated. They draw 19.6 mW against
22.0 mW: the 8x16 window writes take a larger share of its cycles, but
its reads a smaller one (71.6% against 83.3% of the cycles in the duty
table).

Each window bank draws 2.87 to 2.92 mW of Liberty power on the 16x16
workload and each prediction buffer 2.32 to 2.34 mW, against 6.64 mW
each in release 1.2. In the idle window every macro draws 0.13 mW, its
leakage. The idle configuration ``signoff/weaver_dmvr_idle.toml`` holds
the 45 mW as a goal; it is measured with ``--only power`` in
``make power-runs``, which does not judge goals, so the figure is read
from the run against the specification's limit.

Release 1.4 has the idle run judge that goal. ``--only power,goals``
alone does not serve, because the goals check fails every goal whose
figure the run did not measure. On the idle configuration,
``--only goals`` (``build/signoff/probe_goals``) failed all six goals
of the included files with "this run measured no figure". The idle run of ``make power-runs`` now
takes ``--only power,placement,bench,goals``, since the placement and
bench checks measure the die and cycle figures of the other goals. We
ran its idle part alone on the release 1.3 layout, copied into
``build/weaver_dmvr``. The stamps' paths were moved to this checkout,
each stamp was checked to come out unchanged, and make was then told to
take them as old, so that it rebuilt nothing. The run took 8 min 32 s
at four cores::

  make power-runs POWER_WORKLOADS= JOBS=4 THREADS=2 -o build/weaver_dmvr/synth.stamp ...

The run ``build/signoff/power_idle`` judged the goal::

   PASS  goals        9 of 9 items passed, 0 s
           pass power_mw: 39.402 (at most 90)
           pass power_mw: 39.402 (at most 45)
   SIGNOFF PARTIAL weaver_dmvr-idle (not signed off): 4 passed; not run: lock, design, ...

A scratch copy of the idle configuration with ``max = 30.0``, run with
the same checks (``build/signoff/power_idle_30mw``), failed it::

   FAIL  goals        8 of 9 items passed, 0 s
           fail power_mw: 39.402 (at most 30)
   SIGNOFF FAIL weaver_dmvr-idle (not signed off): 3 passed; failed: goals; ...

The whole target then ran once more on the same layout, with its runs
under ``build/signoff/power_full`` (``SIGNOFF_OUT``), in 33 min 57 s at
four cores. It gave the release figures again (80.078, 75.773, 75.248
and 71.52 mW for the 16x16, 16x8, 8x16 and 8x8 workloads) and the same
idle goals, 9 of 9 with 39.402 mW.

================================  ==================  ==================
Figure                            Release 1.3         Release 1.2
================================  ==================  ==================
Setup at SS, ``func``             +26.0 ps            +29.9 ps
Hold at FF / SS                   +11.1 / +29.6 ps    +12.0 / +36.3 ps
Placed cells                      75,196              73,003
Cells after synthesis             66,246              66,408
Utilization                       63.1%               62.2%
Wire length                       398,367 um          394,319 um
SLVT, LVT, RVT                    0%, 17.8%, 82.2%    0%, 18.3%, 81.7%
IR drop, VDD                      0.89% (6.20 mV)     1.09%
IR drop, VSS                      0.85% (5.93 mV)     1.31%
Clock gates                       67                  8
================================  ==================  ==================

The worst VDD drop lies at the read gate of ``g_win_bank[1].u_bank1``
(230.2, 71.0 um), and the worst VSS drop at ``g_win_bank[2].u_bank0``
(106.7, 56.4 um). The grid of release 1.2 is unchanged; the drop fell
with the current.

Hold at FF is +11.1 ps, 0.9 ps less than in release 1.2, and still the
closest figure to its bar. The layout flow's own estimate after the ECO
was +10.8 ps. The placed design has 2,193 cells more than release 1.2,
59 of them the new gates. Section Placed cells by kind breaks down the
rest.

Clean build and release
-----------------------

``make signoff`` on a clean checkout of ``5103639`` beside the lock, at
eight threads, rebuilt the layout with the same ``final.def`` as the
record run and gave ``SIGNOFF PASS`` with 29 checks passed, the record
check included (19 of 19 figures within their bounds). Its own checks
passed as well: the chain trace and shift simulation of the hand-off
netlist (core chains of 1,789 to 1,791 flops and 60 on ``cfg_clk``,
400 bits checked on each), and the gated four-state bench on the RTL,
the synthesized netlist and the hand-off netlist. ``--release`` on the
same build gave ``SIGNOFF PASS`` with 29 checks passed, with the row of
``tb/pending`` in place.

::

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS weaver_dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 stays buildable beside the lock: ``make signoff`` on a clean
checkout of ``e6e1a9f``, run after the release 1.3 build, gave ``SIGNOFF
PASS`` with 29 checks passed and the release 1.2 figures (310 cycles a
subblock, 66,408 cells after synthesis). Its ``--release`` run was not
repeated; it passed in the previous release beside the same lock.

Placed cells by kind
--------------------

We counted the cells of both final layouts by kind with
``scripts/cell_kinds.py``, which reads the COMPONENTS of each
``final.def``. The release 1.3 DEF is the one of the record run, and
the release 1.2 DEF is that of the rebuild of ``e6e1a9f`` beside the
lock (section Clean build and release), each copied under ``build/``::

  python3 scripts/cell_kinds.py build/r12/weaver_dmvr/final.def build/weaver_dmvr/final.def --labels "Release 1.2" "Release 1.3"

Clock gates, flops (DFF, scan DFF and latch cells), tie cells, taps and
fill are told by their cell. Every other cell is told by the instance
name that the layout flow gives the cells it adds: ``clkbuf_`` from the
clock tree builder, ``<port>_root_buffer`` and the release 1.2 macro
clock buffers (``u_macro_clock_buffer``) from ``flow/cts.tcl``,
``hold`` from hold repair, ``rebuffer`` and ``load_slew`` from setup and
slew repair, ``remap`` for logic that the timing repair rebuilt, and
``input``, ``output`` and ``scan_out_buffer_`` for the port buffers.
Synthesis names its cells ``_N_``, and the two cells that the reset
synchronizer instantiates keep their RTL names. The script stops on a
cell of no known kind, on a COMPONENTS count that differs from the lines
it read and on a DEF without that section. It was seen to fail on copies
of the release 1.3 DEF with one hold buffer renamed, with one component
line removed and without COMPONENTS.

=======================  ===========  ===========  ==========
Kind                     Release 1.2  Release 1.3  Difference
=======================  ===========  ===========  ==========
clock gates                        8           67         +59
clock tree buffers               610          701         +91
flops                         12,564       12,586         +22
hold buffers                   3,359        4,430      +1,071
repair buffers                 2,597        3,097        +500
logic rebuilt by repair          474        1,371        +897
logic from synthesis          52,973       52,526        -447
port buffers                     391          391          +0
tie cells                         27           27          +0
placed cells                  73,003       75,196      +2,193
taps (not counted)             2,126        2,126          +0
fill (not counted)           219,138      212,784      -6,354
macros (not counted)               8            8          +0
=======================  ===========  ===========  ==========

The placed cells agree with the placement check of each release's
sign-off run. Resizing changes a cell's drive or Vt but not the count,
so it has no row of its own: the timing repair of release 1.3 resized
12,380, 16,097 and 10,496 instances at placement, clock tree and
routing, without adding a cell.

The 59 gates and the 22 flops come from the RTL, and synthesis reports
the same 12,564 and 12,586 registers. The clock tree has 91 buffers
more. Release 1.2 hung each macro on a buffer of its own, 8 of its 610.
Release 1.3 has buffers behind the wrapper and window read gates, named
after the gated clocks (``clkbuf_leaf_*_g_win_bank_*``, ``u_pred_bank``,
``u_win_read``), and none of those clocks existed in release 1.2.

Hold buffers are the largest share, 1,071 of the 2,193. The stage logs
give the hold repair's counts:

================  ===========  ===========
Hold buffers      Release 1.2  Release 1.3
================  ===========  ===========
Clock tree stage  2,708        3,545
Routing stage     651          885
================  ===========  ===========

We did not trace which paths took the added buffers.

The rest is logic. Synthesis gave 243 fewer logic cells than in release
1.2 (53,591 against 53,834 in the synthesized netlists, flops, gates,
tie cells and macros aside), but its worst slack before any repair,
with ideal clocks and wires by fan-out, was -209 ps against -151 ps. The timing repair did more in release 1.3:
3,097 repair buffers and 1,371 rebuilt cells are left in the layout,
against 2,597 and 474. The rebuilt cells stand in for synthesis cells,
of which 52,526 are left against 52,973. Synthesis and rebuilt logic
together come to 53,897 cells against 53,447, 450 more. Port buffers and
tie cells are unchanged.

What was not run
----------------

- The power with LANES = 3 was not measured, since there is no LANES = 3
  layout.
- Glitch power is not counted by the power check.
- The macro figures rest on the abstract's Liberty power, which charges
  every clock edge whether enabled or not. A compiled SRAM charges less
  on a disabled edge, so the saving at the macros must be taken again
  with the memory compiler's views.
- No locked testbench run resets the core while prediction beats wait
  with ``pred_ready`` low. The bench would see a stale beat, but nothing
  places a reset there.
