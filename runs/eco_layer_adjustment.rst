ECO global route capacities
===========================

The ECO stage (``flow/eco.tcl``) repairs on the routed database and, in
each round with a miss, runs an incremental global route over the nets
that it touched. Until this change it set no layer adjustment before
that route, so it was not known which capacities the router used there.

We read ``route.odb`` of the release 1.0 RTL (commit ``55825e9`` with
the flow of that commit) into a fresh session, set the routing layers,
and opened and closed an incremental route with ``-verbose``, once
without and once with the routing stage's adjustments (M2 to M5 at 0.25,
M6 and M7 at 0). Both sessions report the adjustments of the routing
stage and the same resources on every layer, because the router keeps
the adjustments in the database that it writes. The same probe on
``cts.odb``, which no routing stage has written, reports no adjustment
and the full resources.

=====  ======================  ======================  ====================
Layer  route.odb, none set     route.odb, set again    cts.odb, none set
=====  ======================  ======================  ====================
M2     402,205                 402,205                 759,242
M3     490,220                 490,220                 956,754
M4     372,875                 372,875                 724,358
M5     491,210                 491,210                 753,900
M6     435,165                 435,165                 527,471
M7     527,315                 527,315                 540,225
=====  ======================  ======================  ====================

The resources on ``route.odb`` are lower than the adjustment alone
gives, because the routed wires and the M5 keep-outs over the macro pin
columns take their share as well.

The adjustments now stand once, as ``groute_adjustments`` in
``flow/settings.tcl``, and both the routing stage and the ECO set them,
so the ECO no longer depends on what the database carries. On the
release 1.0 RTL the rebuilt ``route.def`` and ``eco.def`` are identical
to those before the change. That build's ECO made no round, because
timing met after routing, so its incremental route was not exercised
there.
