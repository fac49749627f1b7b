Scan chains by clock leaf
=========================

These runs took the placed database of the 248-row outline (5,200 sites)
through ``flow/cts.tcl`` and the global route part of ``flow/route.tcl``,
once as before and once with ``flow/scan_reorder.tcl`` sourced after the
clock tree. Both used the settings being tried for that outline, which are
not yet in ``flow/``: a channel width of 6.48 um, a placement density of
0.70, and hold repair at a 5 ps margin with the HB delay cells allowed.
The run without reordering gave the same figures as an earlier one from the
same database, to the last hold buffer.

Without reordering, 1,692 of the 2,343 hold buffers after global route sat on
scan links. Every buffered link ran between two flops on different leaf nets
of the clock tree: 1,315 of the 5,073 such links took buffers, and none of the
7,047 links within one leaf did. The chains are stitched by location before
the tree exists, so a chain crossed from leaf to leaf on 5,331 of its links.

``flow/scan_reorder.tcl`` now groups the flops of each chain by the net on
their CLK pin, keeps each synchronizer pair as one unit, and places the
groups along the chain by the median place of their members in the old
order. Each SI takes the net that carried its new predecessor's data before,
so a buffer that repair had put between a QN pin and the next SI stays with
its flop, and the polarity of every chain is unchanged. Placing the groups
by their mean place instead took the flop-to-flop link length from 31.5 to
69.8 mm, because a leaf that lies across both legs of a chain's U went to the
turn of the U. The step takes about a second.

=====  =====  ======  ==============  =================
Chain  Flops  Leaves  Leaf changes    Link length (um)
                      before / after  before / after
=====  =====  ======  ==============  =================
0      1,789  100     778 / 99        4,041 / 4,471
1      1,790  137     883 / 136       5,020 / 5,033
2      1,791  128     805 / 127       5,583 / 5,315
3      1,789  129     771 / 128       4,607 / 4,688
4      1,789  119     796 / 118       4,270 / 4,645
5      1,790  124     744 / 123       4,227 / 4,272
6      1,789  93      536 / 92        3,541 / 3,709
7      61     3       18 / 2          163 / 139
=====  =====  ======  ==============  =================

=========================================  ==================  ================
Figure                                     Stitched order      By clock leaf
=========================================  ==================  ================
Hold buffers after the tree                922 (61.1 um2)      462 (32.7 um2)
of which on scan links                     532                 78
Hold buffers after global route            2,343 (144.3 um2)   1,007 (64.6 um2)
of which on scan links                     1,708               248
of which on data paths and macro inputs    634                 759
Setup at global route (SS, func)           +24.4 ps            +24.2 ps
Hold at global route (FF)                  +5.8 ps             +6.7 ps
Setup at the first global route            +22.9 ps            +13.3 ps
LVT share at global route                  25.8%               29.2%
Standard-cell area at global route         10,776.9 um2        10,704.8 um2
Global route overflow                      0                   0
=========================================  ==================  ================

A hold buffer counts as on a scan link where its loads include an SI pin,
whether or not they also include a data pin. Setup at the first global route
came out 9.6 ps lower with reordering, on a ``u_bdof`` path from ``capture0[54]`` to
``center_level[3][13]``, whose start flop's scan link grew from 0.9 to
7.3 um. Repair on the global routes then did more work (411 more rebuilt
cells and 3.4 points more LVT), and the hold buffers on data paths and macro
inputs rose by 125. Whether the reordering causes that dip or only moves
the repair onto another path was not settled.

The floorplan and scan check (``scripts/check_floorplan.tcl``, with the
settings of these runs, so that its density limit is 0.70) passed on the DEFs after the tree and
after global route, with the chain lengths 1,789, 1,790, 1,791, 1,789,
1,789, 1,790, 1,789 and 61 and four synchronizer first stages. The scan
shift simulation passed on a netlist written from the global route database
(eight chains, 400 bits each, no mismatch), with the same chain polarities
as without reordering. ``make scan-reorder-test`` passed on the reordered
tree database: the reordering ran clean again on it and stopped on each of
its three faults::

  scan reorder: chain 3 holds 100 flops, against 1789 as stitched
  scan reorder: chain 2 splits synchronizer pair u_core_reset.u_sync.u_stage1, u_core_reset.u_sync.u_stage2
  scan reorder: chain 2 ends on synchronizer first stage u_cfg_bridge.u_request_sync.u_stage1

Detailed routing, the equivalence check and sign-off were not run on these
databases, nor was the whole ``check-floorplan-test`` target, which needs the
main build. Its new case, an open scan input, was run by hand on the global
placement DEF of the 248-row outline and on the global route DEF above, and
the check failed on both.
