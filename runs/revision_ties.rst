ID revision from tie cells
==========================

Release 1.5 takes the revision field of ID (bits 15:0) from sixteen kit
tie cells, one for each bit, so that a later metal fix can change the
revision. ``rtl/tie_bits.v`` places a TIEHI or a TIELO for each bit of its
``VALUE`` parameter, and ``cfg_regs`` reads ID as ``{16'h574D, revision}``
with the revision still 3. Without help, synthesis folds the constants
into the read mux and the cells are gone, so the synthesis script puts
the sixteen cells and their nets under ``dont_touch`` and stops if it does
not find exactly sixteen. These runs were made on 2026-12-22 on the
release 1.5 start (264 rows) with four threads.

Netlists
--------

The synthesized netlist has the sixteen cells under their RTL names, each
driving the read mux of its own bit::

  TIEHIx1_ASAP7_75t_R \u_cfg_regs.u_revision.g_bit[0].g_high.u_tie  (
    .H(\u_cfg_regs.revision[0] )
  AO221x1_ASAP7_75t_R \u_cfg_regs._1416_  (
    .B1(\u_cfg_regs.revision[0] ),
  TIEHIx1_ASAP7_75t_R \u_cfg_regs.u_revision.g_bit[1].g_high.u_tie  (
  AO332x1_ASAP7_75t_R \u_cfg_regs._1420_  (
    .B2(\u_cfg_regs.revision[1] ),
    .B3(\u_cfg_regs.revision[1] ),
  TIELOx1_ASAP7_75t_R \u_cfg_regs.u_revision.g_bit[15].g_low.u_tie  (
  ...
    .C2(\u_cfg_regs.revision[15] )

``make revision-ties`` (``scripts/revision_ties.py``) checks a netlist for
one cell per bit, of the revision's kind, and traces each through logic to
the D pin of ``u_cfg_regs.acc_rdata`` of the same bit. It passed on the
synthesized netlist (``9ff73da69267``), on ``place_global.v`` and
``place.v``, and on the hand-off netlist of ``make views``
(``03b4a2b724d1``), where every tie drives exactly one cell::

  revision ties: PASS, 16 tie cells of their own give revision 0x0003 to the read data

The clock tree stage merged 504 write-mask tie cells of the macros and
left the revision cells alone, since they drive no macro pin. Scan
stitching drops only ties whose net has no other load. Neither script
needed a change.

``make revision-ties-test`` shows the check refusing three bad copies of
the synthesized netlist, and the netlist from before the change fails it
with 16 problems::

  revision ties: bit 0: u_cfg_regs.u_revision.g_bit[0].g_high.u_tie drives nothing
  revision ties: bit 2: u_cfg_regs.u_revision.g_bit[2].g_low.u_tie is a TIEHIx1_ASAP7_75t_R, the revision needs TIELO
  revision ties: bit 15 has no tie cell

Function
--------

==============================================  ==================================================
Run                                             Result
==============================================  ==================================================
``make equiv``, synthesized netlist against     equivalent (exit 0), 51 s
the RTL
The same netlist against the RTL of             equivalent (exit 0), 46 s
``9c85c1d``, before the change
The same netlist against a copy of the RTL      not equivalent (exit 1), ``cfg_rdata[0]`` differs
with revision 2
Sign-off bench (``lock,design,bench``)          16 of 16 items pass; ``regs`` reads 0x574D0003
LANES = 3 bench on a copy with revision 2       ``ID: read 574d0002 from 0000, expected 574d0003``
``make xcheck`` and ``make xcheck-final``       pass on the RTL, synthesized and hand-off netlist
==============================================  ==================================================

The sign-off bench builds its own models of the kit cells in the RTL,
TIEHI and TIELO among them. The Verilator runs of the Makefile read
``tb/tie_cells.v`` beside ``tb/cells.v``.

The gated four-state bench counts no tie cell, and its groups without
reset are the same as before the change, in bits held unknown in reset
(RTL and synthesized netlist):

===========================  ===============  ===============
Group                        Before           After
===========================  ===============  ===============
macro address and data       624 and 624      624 and 624
macro read data              512 and 488      512 and 488
register request fields      49 and 20        49 and 20
other flops, after reset     \- and 542       \- and 542
===========================  ===============  ===============

Not run: the whole sign-off on this change, the scan shift on the
hand-off netlist, and a metal fix of the revision.
