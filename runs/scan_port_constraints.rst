Scan ports in functional mode
=============================

The specification gives port budgets for every port in shift, but none for the scan ports in
func. This record follows ``signoff run --early`` on ``build/weaver_dmvr/place.def`` as we tried
both ways of constraining them.

With an input and output delay of 400 ps against each chain's clock, the ``sdc`` check failed,
since no port limit covers the scan ports in func::

  fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

With false paths from ``scan_in`` and to ``scan_out`` instead, two checks failed. With
``scan_en`` held low the timer disables the SI checks, so the false paths match nothing, and the
ports are then left without delays::

  fail paths: 2 of 18 exceptions match no path in any mode
  fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1] ...

The constraints keep the 400 ps delays. A copy of the sign-off configuration with one more port
entry (``scan_*`` in func, 0 to 0.4 ns in and out) passed every check that the early run makes::

  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL weaver_dmvr (not signed off): 5 passed

==========================  =========  ===========  ==========
Early check                 Delays     False paths  Delays and
                                                    port entry
==========================  =========  ===========  ==========
sdc                         fail       pass         pass
constrained                 pass       fail         pass
exceptions                  pass       fail         pass
==========================  =========  ===========  ==========

The port entry belongs in the sign-off configuration, which this record does not change. Until
it is there, the early run fails on these 16 ports.
