Runs
====

One row for each layout run that decided something, in the order they
were made on 2026-12-19 to 2026-12-22. Slack is at SS in ``func``
(setup) and at FF (hold) unless the row says otherwise. Overflow counts
gcell edges over their adjusted capacity at global route, DRC counts the
router's violations after detailed route, or markers of the kit's deck
where the row says so. Area is the standard-cell area without fill and
taps. A dash means the stage was not reached or the figure was not taken.

.. list-table::
   :header-rows: 1
   :widths: 16 12 9 9 9 9 9 9 18

   * - Run
     - Stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - first synthesis and placement
     - placement
     - +26.2 (ideal clocks)
     - 0
     - +32.9 (SS, ideal)
     - \-
     - \-
     - 8,297 (synthesis)
     - `first_placement <first_placement.rst>`_
   * - macro row, first global route
     - global route
     - +21.7
     - 0
     - \-
     - 161
     - \-
     - \-
     - `route_macro_row <route_macro_row.rst>`_
   * - macro row, M6/M7 reserve cut
     - global route
     - +16.5
     - 0
     - +11.5
     - 1
     - \-
     - \-
     - `route_macro_row <route_macro_row.rst>`_
   * - pin columns, no M5 keep-out
     - detailed route (probe)
     - \-
     - \-
     - \-
     - 1
     - 795
     - \-
     - `route_macro_row <route_macro_row.rst>`_
   * - pin columns, M5 keep-out
     - detailed route (probe)
     - \-
     - \-
     - \-
     - 2
     - 0
     - \-
     - `route_macro_row <route_macro_row.rst>`_
   * - wmask tie cells shared
     - global route
     - +28.8 (tree)
     - 0
     - +14.3
     - 1
     - \-
     - \-
     - `route_tie_cells <route_tie_cells.rst>`_
   * - first pass to GDS (router's own extraction)
     - GDS, views
     - +30.3
     - 0
     - +1.55
     - 2
     - 0
     - \-
     - `backend_first_pass <backend_first_pass.rst>`_
   * - grid vias against cell vias
     - GDS, sign-off DRC
     - \-
     - \-
     - \-
     - 1
     - 47 deck markers, then 0
     - \-
     - `drc_grid_vias <drc_grid_vias.rst>`_
   * - extraction in every scene
     - ECO, sign-off slack
     - +19.4 (router read +70.5)
     - 0
     - +12.8 (router read -8.3)
     - 1
     - 0
     - \-
     - `eco_extraction_scenes <eco_extraction_scenes.rst>`_
   * - whole sign-off of ``cf5444f``
     - sign-off, SIGNOFF PASS
     - +38.6
     - 0
     - +11.3
     - 0
     - 0 (router and deck)
     - 9,607.1
     - `signoff_release <signoff_release.rst>`_
   * - release run of ``93570da``
     - sign-off ``--release``, SIGNOFF PASS
     - +38.6
     - 0
     - +11.3
     - 0
     - 0 (router and deck)
     - 9,607.1
     - `signoff_release <signoff_release.rst>`_

   * - M6 margin over the macro row (``93570da``)
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `route_margin <route_margin.rst>`_
   * - Liberty models against flat timing (``93570da``)
     - hand-off views, model check
     - +29.2 (layout tool)
     - 0
     - +10.5 (layout tool)
     - \-
     - \-
     - \-
     - `timing_models <timing_models.rst>`_
   * - release 1.0, ``dcba245``
     - sign-off ``--release``, SIGNOFF PASS
     - +38.6
     - 0
     - +11.3
     - 0
     - 0 (router and deck)
     - 9,607.1
     - `signoff_release <signoff_release.rst>`_

   * - release 1.0, tag ``v1.0`` (``1603bf7``)
     - sign-off ``--release``, SIGNOFF PASS
     - +38.6
     - 0
     - +11.3
     - 0
     - 0 (router and deck)
     - 9,607.1
     - `signoff_release <signoff_release.rst>`_

   * - release 1.0 rebuilt (``1603bf7``)
     - sign-off, SIGNOFF PASS
     - +38.6
     - 0
     - +11.3
     - 0
     - 0 (router and deck)
     - 9,607.1
     - `signoff_release <signoff_release.rst>`_
   * - ECO capacity probe (release 1.0 layout)
     - global route, incremental probe
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco_layer_adjustment <eco_layer_adjustment.rst>`_
   * - release 1.1, first layout (``1a1ed71``)
     - ECO, layout tool's extraction
     - +18.2 (layout tool)
     - 0
     - +12.8 (layout tool)
     - 0
     - 0
     - \-
     - `release_1_1 <release_1_1.rst>`_
   * - release 1.1, first sign-off (``62667f4``)
     - sign-off, crossings FAIL (reset bypass)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `release_1_1 <release_1_1.rst>`_
   * - release 1.1, record run (``8ad7a97``)
     - sign-off ``--record``, SIGNOFF PASS
     - +34.9
     - 0
     - +10.4
     - 0
     - 0 (router and deck)
     - 9,625.3
     - `release_1_1 <release_1_1.rst>`_
   * - release 1.1 (``3ea73cb``)
     - sign-off ``--release``, SIGNOFF PASS
     - +34.9
     - 0
     - +10.4
     - 0
     - 0 (router and deck)
     - 9,625.3
     - `release_1_1 <release_1_1.rst>`_
   * - release 1.1 RTL at 833 ps (``09b37fa``)
     - sign-off, ir and record FAIL
     - +22.6
     - 0
     - +10.9
     - 0
     - 0 (router and deck)
     - 10,050
     - `release_1_2 <release_1_2.rst>`_
   * - release 1.1 RTL, denser macro grid, LVT first (``ee54618``)
     - ECO; power and IR only (1.50%)
     - +20.2 (layout tool)
     - 0
     - +12.5 (layout tool)
     - 0
     - 0
     - \-
     - `release_1_2 <release_1_2.rst>`_
   * - release 1.2 RTL, first trial (``6a10ee8``)
     - sign-off, ir (2.23%) and record FAIL
     - +37.9
     - 0
     - +12.5
     - 0
     - 0 (router and deck)
     - 10,899.7
     - `release_1_2 <release_1_2.rst>`_
   * - release 1.2, record run (``15e2206``)
     - sign-off ``--record``, SIGNOFF PASS
     - +29.9
     - 0
     - +12.0
     - 0
     - 0 (router and deck)
     - 10,901.9
     - `release_1_2 <release_1_2.rst>`_
   * - release 1.2 (``e6e1a9f``)
     - ``make signoff`` and ``--release``, SIGNOFF PASS
     - +29.9
     - 0
     - +12.0
     - 0
     - 0 (router and deck)
     - 10,901.9
     - `release_1_2 <release_1_2.rst>`_
   * - release 1.3, memory wrapper gates only (trial)
     - finish, power check only: 85.6 mW
     - +28.8 (flow)
     - \-
     - +12.5 (flow)
     - 0
     - \-
     - \-
     - `release_1_3 <release_1_3.rst>`_
   * - release 1.3, all gates, port gates at the pin channels
     - global route, stopped
     - +22.4 (flow)
     - \-
     - +9.7 (flow)
     - 1
     - \-
     - \-
     - `release_1_3 <release_1_3.rst>`_
   * - release 1.3, all gates (trial 2)
     - sign-off, rtl and record FAIL, 80.0 mW
     - +29.5
     - 0
     - +11.8
     - 0
     - 0 (router and deck)
     - 11,003
     - `release_1_3 <release_1_3.rst>`_
   * - release 1.3, further gates in the sequencer, writers and output (not kept)
     - finish, mutants 25 of 30 FAIL, 78.9 mW
     - +27.8 (flow)
     - \-
     - +9.4 (flow)
     - 0
     - \-
     - \-
     - `release_1_3 <release_1_3.rst>`_
   * - release 1.3, record run (``5103639``)
     - sign-off ``--record``, SIGNOFF PASS, 80.1 mW
     - +26.0
     - 0
     - +11.1
     - 0
     - 0 (router and deck)
     - 11,089.0
     - `release_1_3 <release_1_3.rst>`_
   * - release 1.4 ECO, first whole sign-off
     - sign-off ``--record``, failed parasitics on the 5 nets of the new
       ``cfg_clk`` flop (unescaped name)
     - +25.9
     - 0
     - +9.2
     - \-
     - 0 (router)
     - 11,093.4
     - `release_1_4_eco <release_1_4_eco.rst>`_
   * - release 1.4 ECO, record run (``e7899bb``)
     - sign-off ``--record``, SIGNOFF PASS, 80.1 mW
     - +25.9
     - 0
     - +9.2
     - 0
     - 0 (router and deck)
     - 11,093.4
     - `release_1_4_eco <release_1_4_eco.rst>`_
   * - release 1.4 build (``956b9ec``), clean checkout on a new machine
     - ``make signoff`` and ``--release``, SIGNOFF PASS for release 1.3 and
       the ECO, the same hand-off netlists as the record runs
     - +25.9
     - 0
     - +9.2
     - 0
     - 0 (router and deck)
     - 11,093.4
     - `release_1_4_eco <release_1_4_eco.rst>`_
   * - hold margins 10 and 10 ps on the release 1.3 placement
     - ECO stage (flow)
     - +26.04 (flow)
     - 0
     - +7.06 (flow)
     - 0
     - 0 (router)
     - 10,997.7
     - `release_1_5_area <release_1_5_area.rst>`_
   * - hold margins 5 and 10 ps on the release 1.3 placement
     - ECO stage (flow)
     - +22.08 (flow)
     - 0
     - +7.09 (flow)
     - 0
     - 0 (router)
     - 10,970.7
     - `release_1_5_area <release_1_5_area.rst>`_
   * - hold margins 5 and 5 ps on the release 1.3 placement
     - ECO stage (flow)
     - +20.36 (flow)
     - 0
     - +6.21 (flow)
     - 0
     - 0 (router)
     - 10,948.5
     - `release_1_5_area <release_1_5_area.rst>`_
   * - release 1.4 RTL, fresh layout, synthesis at medium effort
     - ECO stage (flow)
     - +28.21 (flow)
     - 0
     - +12.99 (flow)
     - 0
     - 0 (router)
     - 11,007.2
     - `release_1_5_area <release_1_5_area.rst>`_
   * - release 1.4 RTL, fresh layout, synthesis at high effort
     - global route, stopped on overflow
     - +18.22 (flow)
     - 0
     - +13.05 (flow)
     - 1
     - \-
     - 10,858.7
     - `release_1_5_area <release_1_5_area.rst>`_
   * - 248-row outline, stitched chain order (settings being tried: 6.48 um
       channels, density 0.70, HB hold cells at 5 ps)
     - global route, 2,343 hold buffers
     - +24.4
     - 0
     - +5.8
     - 0
     - \-
     - 10,776.9
     - `scan_reorder <scan_reorder.rst>`_
   * - 248-row outline, chains reordered by clock leaf, same settings
     - global route, 1,007 hold buffers
     - +24.2
     - 0
     - +6.7
     - 0
     - \-
     - 10,704.8
     - `scan_reorder <scan_reorder.rst>`_
   * - release 1.5 spare cells, 264-row outline
     - ``make views``, sign-off logic checks (structure fails on an
       ``[[allow]]`` entry of release 1.4)
     - +24.4
     - 0
     - +12.5
     - 0
     - 0 (router)
     - \-
     - `spare_cells <spare_cells.rst>`_
   * - outline trial, release 1.4 netlist at 248 rows, 7.78 um channels
     - global route
     - +15.1
     - 0
     - +12.9
     - 1
     - \-
     - 11,051.9 (with tree and hold)
     - `release_1_5_outline <release_1_5_outline.rst>`_
   * - outline trial, 6.48 um channels
     - global route
     - +23.5
     - 0
     - +12.5
     - 0
     - \-
     - 10,922.2 (with tree and hold)
     - `release_1_5_outline <release_1_5_outline.rst>`_
   * - outline trial, 5.62 um channels
     - global route
     - +20.0
     - 0
     - +12.5
     - 0
     - \-
     - 11,021.2 (with tree and hold)
     - `release_1_5_outline <release_1_5_outline.rst>`_
   * - outline trial, 5.18 um channels
     - detailed route
     - +21.2 (global route)
     - 0
     - +11.3 (global route)
     - 0
     - 0 (router)
     - 11,070.6 (global route)
     - `release_1_5_outline <release_1_5_outline.rst>`_
   * - release 1.5 RTL without ties and spares, highest synthesis effort, chains by leaf
     - ECO stage; sign-off slack, electrical, placement and routing passed
     - +24.0 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0 (router)
     - 10,516.0
     - `release_1_5 <release_1_5.rst>`_ run 2
   * - release 1.5 RTL with ties and spares, spare flops on the tree builder
     - ECO stage
     - +22.9 (flow)
     - 0
     - +5.6 (flow)
     - 0
     - 0 (router)
     - 10,554.3
     - `release_1_5 <release_1_5.rst>`_ run 3
   * - spare flops on the nearest ungated leaf
     - ECO stage
     - +26.2 (flow)
     - 0
     - +1.9 (flow)
     - 0
     - 0 (router)
     - 10,653.7
     - `release_1_5 <release_1_5.rst>`_ run 4
   * - setup repair only under its margin
     - ECO stage
     - +10.4 (flow)
     - 0
     - +5.6 (flow)
     - 0
     - 0 (router)
     - 10,576.9
     - `release_1_5 <release_1_5.rst>`_ run 6
   * - no output port buffers (the release flow)
     - ECO stage
     - +24.3 (flow)
     - 0
     - +4.4 (flow)
     - 0
     - 0 (router)
     - 10,518.7
     - `release_1_5 <release_1_5.rst>`_ run 9

The project's own checks of release 1.4 against release 1.3 are in
`release_1_4_checks <release_1_4_checks.rst>`_. Other records:
`releases <releases.rst>`_ (the release table, the release
1.2 sign-off and open items in full), `lanes <lanes.rst>`_ (the choice of LANES from the first
count), `scan_port_constraints <scan_port_constraints.rst>`_,
`equivalence_mode <equivalence_mode.rst>`_,
`scan_and_xcheck <scan_and_xcheck.rst>`_ (with the four-state check on
the final netlist), `mutants_coverage <mutants_coverage.rst>`_ (with the
clock gate and strip position assertions) and
`register_port <register_port.rst>`_ (the stale acknowledge after a
configuration reset). `release_1_5_area <release_1_5_area.rst>`_ holds
the release 1.4 cell area by kind, unit and stage, the hold buffer trace
and the area levers for release 1.5. `route_margin <route_margin.rst>`_ and
`mutants_coverage <mutants_coverage.rst>`_ have a section for release
1.1 and one for release 1.2 (`mutants_coverage <mutants_coverage.rst>`_
also one for release 1.3), and `route_margin <route_margin.rst>`_ one on its M5 capacity, which
now matches the router's.
