Timing models against the flat layout
=====================================

The block is handed off with a Liberty model for SS and one for FF
(``weaver_dmvr_ss.lib`` and ``weaver_dmvr_ff.lib`` in ``build/weaver_dmvr/views/``).
``flow/views.tcl`` writes each of them in a session with only that corner loaded, from the
functional constraints without their ``set_driving_cell`` lines. A top that reads a model in
place of the block should see the port slacks of the flat timing of the routed block. This record
says how we checked that, what differed and why.

Every figure below comes from the final database, GDS and views of the ``make signoff`` build of
commit ``93570da``, which were not rebuilt, timed by ``make views``, ``make model-check`` and
``make model-check-test`` with the report and check scripts that came after that commit, on
4 threads. The release 1.0 build of commit ``dcba245`` (``make signoff``, 8 threads) wrote the same
reports, compared file by file.

The check
---------

``scripts/timing_report.tcl`` times ``final.odb`` with extracted wires, one mode at one corner in
each session, and writes the worst setup and hold slack of each port group: north (``cmd_*``,
``win0_*``, ``win1_*``), south (``pred_*``, ``mv_*``), west (``cfg_*``) and scan (``scan_in*``,
``scan_out*``), inputs and outputs apart. The clock ports are left out, and the two reset pins
get a row of their own, so ``cfg_rst_n`` is not counted with the west edge.

``scripts/model_check.tcl`` builds a top with one instance of the block, with the ports of the
final netlist, and loads the corner's model in place of the block. It reads the functional SDC
unchanged, so the clocks, uncertainties, derates, the BUFx4 driver on every input and the 5 fF
loads are those of the flat run, and it propagates the clocks. It then compares the slack of each
port group and the least period of each clock with the flat report of the same corner. ``make
model-check`` runs it at SS and at FF, and ``make signoff`` runs it by way of
``backend-reports``.

What differed and why
---------------------

**Port budgets.** On the first run every group was off by about the clock latency of the block
(the "before" column below). The port delays of the SDC count from the register that
``at_mean_arrival`` picks, at its clock arrival (late for ``-max``, early for ``-min``). The
timing report prints that register for each clock::

  reference core_clk      226.33    266.95  u_interp1.g_border_slot[1].store[249]$_DFFE_PP_/CLK

In the top the model holds the latency of its registers inside its arcs and shows only its clock
pin, so ``at_mean_arrival`` finds no register there and the delays count from the clock edge at
the port. The inputs gained the latency and the outputs lost it. North inputs read +378.26 ps of
setup slack at SS against +111.45 ps flat, and north outputs read -53.07 ps against +185.18 ps.

The check now clocks the model's pin ahead of the port delays by the reference register's
arrival, less the top's own arrival at the pin through the BUFx4 driver. For ``core_clk`` at SS
the pin latency is -261.27 ps early (5.68 - 266.95) and -218.73 ps late (7.60 - 226.33). This is
what a top's clock tree does when it balances the block's insertion delay against the neighbours
that the budgets stand for. The reference arrivals are read from the flat report of the same
corner, so a top that uses the models with these budgets needs them too.

**Clock reconvergence credit.** With the pin clocked so, the inputs agreed to within 0.5 ps, but
the outputs were still 2.5 to 15.4 ps short. An output path in the flat run is captured at the
reference register, and the timer credits the clock path that the launching register shares
with it. For ``cmd_ready`` at SS that is the root buffer and ``clkbuf_1_0__f_core_clk``::

                         11.02 1207.34   clock reconvergence pessimism

A top that reads the model has no such shared path (and the flat run gives none to input paths
either), so the model's output slack is lower by that credit. That difference is inherent and on
the safe side. It is at most 11.92 ps at SS (north outputs, setup) and 15.43 ps at FF (scan
outputs, setup). The timing report now also lists the port groups with the credit switched off,
and the check compares with that table.

**Reset pins.** In func the reset pins have no input delay and are bounded only by
``set_max_delay -ignore_clock_latency`` to the first synchronizer stage. The model's setup arc for
them already holds that stage's clock latency, which the bound should ignore, so the model reads
the latency as extra slack. This is inherent to a Liberty model, and the reset row is reported
but not compared.

===========  ============  ===========  ============  ===========
Reset pin    Flat, SS      Model, SS    Flat, FF      Model, FF
===========  ============  ===========  ============  ===========
core_rst_n   +808.46 ps    +1028.39 ps  +908.56 ps    +1043.63 ps
cfg_rst_n    +884.03 ps    +926.93 ps   +942.57 ps    +968.61 ps
===========  ============  ===========  ============  ===========

**Causes ruled out.** A view written with the driving cells in force came out byte for byte the
same as the hand-off view at both corners, because the layout tool does not count the driver
into the arcs. We kept the undriven SDC of ``flow/views.tcl``, since another tool may
count it. An FF view written with SS and FF loaded has the same arcs as the hand-off view, but
takes the slow corner's ``minimum_period`` (970.79 ps in place of 539.06 ps for ``core_clk``).
The port groups can't see that, so the check also compares each clock's ``minimum_period`` with
the least register to register period of the flat run. With the 5 fF loads and the derates of
the SDC in the top, no group differed by more than 0.90 ps once the two effects above were
accounted for, so we found nothing to put down to output load or to derates on the boundary.

``flow/views.tcl`` is unchanged, and the views that ``make views`` wrote are byte for byte those
of the release build.

Results
-------

Slack in ps from ``make views`` and ``make model-check`` on the layout of ``93570da``, in
``func``. "Flat" is the timing report's figure, "no credit" the same without clock reconvergence
credit, "before" the model without the pin latency, and the difference is the model less the
flat figure without credit.

=============  ======  ========  =========  ========  ========  ==========
SS             Check   Flat      No credit  Before    Model     Difference
=============  ======  ========  =========  ========  ========  ==========
north inputs   setup   111.45    111.45     378.26    111.32    -0.13
north inputs   hold    36.07     36.07      -190.24   36.09     +0.02
north outputs  setup   185.18    174.16     -53.07    173.26    -0.90
north outputs  hold    113.79    102.77     369.86    102.91    +0.14
south inputs   setup   46.30     46.30      312.83    45.88     -0.42
south inputs   hold    82.03     82.03      -144.62   81.71     -0.32
south outputs  setup   222.70    211.68     -15.31    211.02    -0.66
south outputs  hold    110.62    99.60      366.82    99.87     +0.27
west inputs    setup   2058.33   2058.33    2114.64   2058.46   +0.13
west inputs    hold    53.24     53.24      6.48      53.02     -0.22
west outputs   setup   2272.33   2265.79    2218.84   2265.37   -0.42
west outputs   hold    118.50    113.19     169.51    113.34    +0.15
scan inputs    setup   322.84    322.84     589.85    322.91    +0.07
scan inputs    hold    50.84     50.84      -136.92   50.76     -0.08
scan outputs   setup   333.00    321.99     95.23     321.56    -0.43
scan outputs   hold    89.19     78.18      201.11    78.25     +0.07
=============  ======  ========  =========  ========  ========  ==========

=============  ======  ========  =========  ========  ========  ==========
FF             Check   Flat      No credit  Before    Model     Difference
=============  ======  ========  =========  ========  ========  ==========
north inputs   setup   323.21    323.21     485.22    323.15    -0.06
north inputs   hold    13.24     13.24      -126.38   13.17     -0.07
north outputs  setup   389.93    383.41     243.26    382.81    -0.60
north outputs  hold    39.96     33.44      195.60    33.54     +0.10
south inputs   setup   276.00    276.00     437.63    275.56    -0.44
south inputs   hold    35.39     35.39      -104.16   35.39     +0.00
south outputs  setup   386.18    375.75     235.77    375.32    -0.43
south outputs  hold    41.82     35.30      197.59    35.53     +0.23
west inputs    setup   2272.80   2272.80    2305.91   2272.87   +0.07
west inputs    hold    17.77     17.77      -10.23    17.64     -0.13
west outputs   setup   2379.10   2376.44    2348.28   2376.16   -0.28
west outputs   hold    51.21     48.55      81.71     48.68     +0.13
scan inputs    setup   449.66    449.66     611.83    449.76    +0.10
scan inputs    hold    16.15     16.15      -112.62   16.12     -0.03
scan outputs   setup   464.48    449.61     309.50    449.05    -0.56
scan outputs   hold    44.37     29.50      96.15     29.73     +0.23
=============  ======  ========  =========  ========  ========  ==========

==========  ========  =========  ========  =========
Clock       Flat, SS  Model, SS  Flat, FF  Model, FF
==========  ========  =========  ========  =========
core_clk    970.79    970.79     539.06    539.06
cfg_clk     521.90    521.93     266.52    266.53
==========  ========  =========  ========  =========

The last table is the least register to register period in ps.

Tolerance
---------

A port group or a least period fails the check when the model differs from the flat figure
without credit by more than 5 ps, and a group that is missing on either side fails as well. 5 ps
is half the hold uncertainty, so a model error that passes can cost a top at most half of its
hold margin. It is also more than five times the largest difference that remained (0.90 ps),
which we did not trace further. The top's clock driver accounts for 0.28 ps of it, since it
drives the model's pin rather than the routed net (7.60 ps against 7.32 ps on ``core_clk`` at
SS).

Failing on bad input
--------------------

``make model-check-test`` gives the check two bad views, and it refused both. The first is a copy
of the SS view with the setup arc of the worst north input (``win0_data[63]``) moved by 50 ps::

  FAIL: north inputs setup differs by -50.13 ps

The second is an FF view written with both corners loaded::

  FAIL: core_clk least period differs by +431.73 ps; cfg_clk least period differs by +255.41 ps

The run before the pin latency failed as well, on all 16 compared rows at both corners.
``make timing-report-test`` runs the timing report on a copy of the functional SDC without the
output delays of the north edge, and the report stops (once for each of its two port tables)::

  timing report func_ss is incomplete: north outputs: no setup path; north outputs: no hold path;
  north outputs: no setup path; north outputs: no hold path

Reports
-------

All hand-off reports are in ``build/weaver_dmvr/views/reports/``:

============================  ==========================================================
File                          Contents
============================  ==========================================================
``timing_func_ss.rpt``,       worst slack, the register that the port budgets count from,
``timing_func_ff.rpt``,       path groups with TNS, least period, port groups with and
``timing_shift_ss.rpt``,      without clock reconvergence credit, and three setup and
``timing_shift_ff.rpt``       three hold paths of each group in full
``vt_share.rpt``              SLVT, LVT and RVT counts and shares of the final netlist
``model_check_ss.rpt``,       the model's port groups and least periods against the flat
``model_check_ff.rpt``        report of the same corner
============================  ==========================================================

What was not run or checked
---------------------------

* The sign-off was not run. The flat figures are those of the layout tool's own extraction and
  timer, which read worst setup at SS in func as +29.21 ps against sign-off's +38.6 ps, and hold
  as +10.48 ps at FF and +34.68 ps at SS against +11.3 ps and +34.8 ps.
* The check compares the worst slack of each group, so a wrong arc on a port whose slack stays
  above its group's worst passes. The 50 ps fault above was put on the worst port of its group to
  be seen.
* The reset pins are not compared, and the models carry no shift mode and no TT corner.
* The path groups ``asynchronous`` and ``gated clock`` are empty on this block (it has no
  asynchronous flops, and its clock gates are library cells with their own checks). The report
  lists them but does not fail on them, while the clock groups and ``path delay`` must hold paths.
* The model's output slack is lower than the signed-off flat figure by the clock reconvergence
  credit, up to 11.92 ps at SS and 15.43 ps at FF, as explained above.
