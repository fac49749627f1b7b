CI time
=======

The requirements aim at 20 minutes for CI. Release 1.4's ``.ci/run`` took
50 minutes 46 seconds on a clean checkout of ``6cf320f`` with
``JOBS=8 THREADS=8``, every step one after the other. Two steps spent 30
of those minutes compiling: the Verilator builds of the bench at
LANES = 3 (the release 1.3 bench, then the patched release 1.4 bench)
took 10 and 20 minutes in one compiler on a single C++ file. That file
holds the bench's main sequence as one coroutine of some 14 MB, which no
split of Verilator's divides, and at -Os the compiler spent ten minutes
and more on it. The release 1.4 bench also had a sign-off bench run of its
own, which the function run now covers, since the release 1.5 bench is
that bench.

Three changes bring it down. Release 1.4's ECO benches left with the ECO,
and ``bench-lanes3`` runs the freeze tests that ``eco-bench-lanes3`` ran.
The LANES = 3 model compiles at -O0 in groups side by side, which takes
about three minutes, and its 23 runs then take about 40 seconds in place
of 8. ``make ci`` runs two branches side by side: the sign-off's
function run, which keeps ``JOBS``, and a second make with half the jobs
and threads for the rest, whose steps run four at a time. No check was
dropped, and the revision tie check on the placed netlist and its test
were added.

``make ci JOBS=8 THREADS=8`` at ``ffd3735``, on an emptied build folder
with an empty ``HOME``, passed on 2026-12-22::

  real	10m47.407s
  user	63m34.748s
  sys	1m47.401s

Other sessions shared the machine, with a load of 7.4 before the run, up
to 15 during its first five minutes and 2 at its end.

==================================  ===========  ===================================
Step                                Release 1.4  This run
==================================  ===========  ===================================
Function run (bench, coverage,      7:48         10:43, the whole run's length
mutants)
Testbench at LANES = 3              10:04        3:37 (build 2:56), beside the above
Model checks                        0:48         beside the above
Synthesis to global placement,      0:34         1:03, beside the above
CI checks in both modes
Floorplan check and equivalence     1:15         0:49, beside the above
Floorplan check's four faults       2:38         2:49, beside the above
CI checks' four faults              0:11         0:12, beside the above
Early sign-off                      4:05         4:47, beside the above
Release 1.4 bench (sign-off run)    2:35         left
Release 1.4 bench at LANES = 3      20:44        left
Total                               50:46        10:47
==================================  ===========  ===================================

The function run is now the whole of CI's length. Its bench took 211 s and
its mutants 643 s against 117 s and 467 s when it ran alone, because the
other branch and the other sessions loaded the machine through its first
half. In its last minutes only one mutant proof ran at a time. The other
branch ended after 6 minutes 45 seconds. Its early sign-off, the longest
step there, waited a minute after global placement for a free slot, so
listing it first would shorten that branch, though not CI.

With the release 1.5 outline, the spare cells and the synthesis at its
highest effort, ``.ci/run`` passed on a clean checkout of ``1db0303``
with an empty ``HOME`` and ``JOBS=8 THREADS=8`` while the release build
ran its layout beside it::

  real	11m55.672s
  user	77m47.548s
  sys	1m59.149s

The step times of this run were not taken.
