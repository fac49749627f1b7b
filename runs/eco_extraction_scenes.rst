Extracted wires in a session of four scenes
===========================================

The stages after routing time both modes at SS and FF in one session.
Sign-off on the probe layout of `drc_grid_vias <drc_grid_vias.rst>`_ read setup +19.4 ps and
hold +12.8 ps, while a fresh session of the router on the same
``final.odb``, after ``extract_parasitics``, read +70.5 ps and -8.3 ps. The
worst hold path was a scan link into a gated register::

  u_out.stall$_DFF_P_/QN -> u_bilinear1.bil_data[80]$_DFF_P_/SI   -8.26 (router), +18.07 (sign-off)

Its clock buffers showed about a third of their sign-off delay (for example
11.1 ps against 35.7 ps for ``clkbuf_1_0__f_core_clk``), so no scene had
the extracted wires. With one scene loaded, or with the extraction written
to a SPEF file and read back, the router agreed with sign-off on hold. The
ECO stage had looked right only because its first round of repair, which
found nothing to mend, priced the wires again by its own estimate.

``flow/corners.tcl`` now has ``extract_stage``, which extracts, writes a
SPEF file and reads it back into every scene, and ``flow/eco.tcl``,
``flow/views.tcl`` and ``scripts/clock_report.tcl`` use it.

==========================================  ==========  ==========
Timing of the same ``final.odb``            Setup SS    Hold FF
==========================================  ==========  ==========
router, extraction straight to the timer    +70.5 ps    -8.3 ps
router, extraction by way of SPEF           +7.2 ps     +13.0 ps
router, one scene, sign-off's SPEF          +19.0 ps    +12.8 ps
sign-off                                    +19.4 ps    +12.8 ps
==========================================  ==========  ==========

The router's own extraction reads setup about 12 ps worse than sign-off's
on this layout. Setting the kit's cut resistances on the technology layers,
as sign-off does, changed nothing. The margin is on the safe side and was
left as it is. The hand-off Liberty models of the earlier probe were written
before this change and are superseded.
