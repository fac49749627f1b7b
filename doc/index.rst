weaver_dmvr documents
=====================

* `Specification <specification.rst>`_: function, throughput, memories,
  clocks and modes, floorplan, size, timing and verification plan
* `Interface <interface.rst>`_: ports, data formats, handshakes,
  registers and resets
* `Microarchitecture <microarchitecture.rst>`_: signals and cycle timing
  between units
* `Algorithm <algorithm.rst>`_: the H.266 DMVR, BDOF and luma
  interpolation processes for 10-bit video
* `Design review <design_review.rst>`_: faults found in the plan and their
  fixes
* `Integration <integration.rst>`_: hand-off views, pins, power grid,
  IR drop, clocks, port budgets, resets and scan for the chip team
