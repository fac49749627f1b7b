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
