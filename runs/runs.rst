Runs
====

Every run of the flow that reached a stage worth recording, oldest first. Slack is at SS with
5% derates unless noted. Cells are functional cells (taps, fill and decap left out). A dash means
the figure was not taken at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
     - cells
     - record
   * - 1
     - tile, ``TILE_PHI`` 8
     - synthesis, four settings
     - -647 to +117 ps
     -
     -
     -
     -
     -
     - 8,171 to 14,341
     - ``01_tile_synthesis.rst``
   * - 2
     - tile, ``TILE_PHI`` 8
     - placement
     - -77 ps
     - -1,855 ps
     -
     -
     -
     - 1,730
     - 14,568
     - ``02_tile_phi.rst``
   * - 3
     - tile, ``TILE_PHI`` 10
     - placement
     - -2.4 ps
     - -4.8 ps
     -
     -
     -
     -
     - 18,110
     - ``02_tile_phi.rst``
   * - 4
     - tile, ``TILE_PHI`` 10
     - detailed route
     - -47.7 ps
     - -132 ps
     - -32 ps
     - 0
     - 0
     -
     - 20,149
     - ``03_tile_first_route.rst``
   * - 5
     - top, tiles at ``TILE_PHI`` 8
     - placement, global route
     - +9.3 ps (ideal clock)
     - 0
     - -
     - 0
     -
     - 2,130 (top cells)
     - 11,987
     - ``04_top_first_place.rst``
   * - 6
     - top
     - clock tree, stopped
     - -1,175 ps
     -
     - -1,278 ps
     -
     -
     -
     -
     - ``04_top_first_place.rst``
   * - 7
     - tile, ``TILE_PHI`` 10
     - sign-off (run 5), failed electrical
     - +13.3 ps
     -
     - +10.4 ps (FF)
     - 0
     - 0
     -
     - 22,000
     - ``05_tile_signoff.rst``
   * - 8
     - tile, ``TILE_PHI`` 10
     - sign-off (run 6), SIGNOFF PASS
     - +14.9 ps
     - 0
     - +5.5 ps (FF)
     - 0
     - 0
     - 2,886
     - 22,099
     - ``05_tile_signoff.rst``
   * - 9
     - top, first routed tile views
     - clock tree (v1), global route
     - -99.3 ps
     - -690 ps
     - +10.0 ps
     - 0
     -
     -
     - 18,906
     - ``06_top_clock_tree.rst``
   * - 10
     - top, first routed tile views
     - global route (v2), detailed route unfinished
     - -54.0 ps
     - -179.9 ps
     - +10.0 ps
     - 0
     - 720 markers after 3 iterations
     - 58,835 with tiles
     - 19,576
     - ``06_top_clock_tree.rst``
   * - 11
     - top, final tile views (v3)
     - global route
     - -28.2 ps
     - -51.6 ps
     - -3.6 ps
     - 0
     -
     -
     - 20,035
     - ``06_top_clock_tree.rst``
   * - 12
     - chip, flat (v3 top at global route, tile run 6)
     - flat clock and timing estimate
     - -234.2 ps
     -
     - -26.3 ps (FF)
     -
     -
     -
     - 34,345 flops
     - ``06_top_clock_tree.rst``
   * - 13
     - top, v3 placement
     - clock tree trials c1 to c7
     - -0.1 to +0.8 ps
     - 0
     - +10 ps after repair
     -
     -
     -
     - top registers 538 to 584 ps at best
     - ``07_top_balanced_tree.rst``
   * - 14
     - top, balanced tree
     - global route
     - +0.6 ps
     - 0
     - +10.0 ps
     - 0
     -
     -
     -
     - ``07_top_balanced_tree.rst``
   * - 15
     - top, balanced tree
     - detailed route, sign-off
     - -98.3 ps
     -
     - -39.9 ps (FF)
     - 0
     - 0 markers
     - die 81,519
     -
     - ``07_top_balanced_tree.rst``
   * - 16
     - top, run 14 placement, new tree hooks
     - detailed route, sign-off
     - -64.0 ps
     - -479 ps
     - -76.1 ps (FF)
     - 0
     - 0 markers
     - die 81,519
     - 11,840 synthesized
     - ``08_top_signoff.rst``
   * - 17
     - top, run 14 placement, long clock runs on M6 and M7, ECO
     - detailed route, ECO, sign-off
     - +6.8 ps (-42.3 ps before ECO)
     - 0 (-245 ps before ECO)
     - -32.9 ps (FF)
     - 0
     - 0 markers; the first ECO opened 78 nets
     - die 81,519
     - 11,840 synthesized
     - ``08_top_signoff.rst``
   * - 18
     - top, as run 17, scan outputs gated, ECO in a child session
     - detailed route, ECO, sign-off, flat checks
     - +5.6 ps (-18.2 ps before ECO)
     - 0 (-53.8 ps before ECO)
     - -24.2 ps (FF)
     - 0
     - 0 markers; sign-off drc clean
     - die 81,519
     - 11,840 synthesized
     - ``08_top_signoff.rst``
   * - 19
     - both, ``make signoff`` from a clean checkout; top with the physical ECO
     - GDS, sign-off, flat checks (resumed at the fill stage)
     - +9.5 ps (-44.0 ps before ECO)
     - 0 (-110.7 ps before ECO)
     - +6.9 ps (FF)
     - 0
     - 0 violations; sign-off routing, drc, lvs clean
     - die 81,519
     - 11,840 synthesized
     - ``09_top_physical_eco.rst``
   * - 20
     - top, trials from run 19's synthesis: row-channel repeaters, channels closed for the tree, 40 um
       leaves; and the incremental ECO on run 19's flow route
     - global route (six trials); the ECO to its detailed route's third iteration
     - -76.7 ps flat at SS at global route (-68.3 ps for run 19 read the same way)
     - -
     - +9.5 ps (flow, global route)
     - 0
     - ECO route: 1,286 after iteration 0, 1,150 after iteration 1, then stopped (DRT-1231)
     - die 81,519
     - 11,840 synthesized
     - ``11_load_buses.rst``, ``13_eco_stage.rst``
   * - 21
     - both, ``make signoff`` from a clean checkout of ``bda4a8f``, continued at ``1421fce`` after the
       top's placement diverged on the pin-slew views; 14 threads
     - tile GDS and views; top detailed route, stopped unfinished at landing
     - -74.6 ps (flow, global route)
     - -
     - +2.6 ps (flow, global route)
     - 0
     - 172 after the router's 12th iteration (53,784 after the first)
     - die 81,519
     - 11,840 synthesized
     - ``14_closing_run.rst``
   * - 22
     - top, run 21's global route, the bus pins' via stacks a gcell further out
     - detailed route, two iterations, stopped
     - -
     - -
     - -
     - 0
     - 50,843 after iteration 0, 2,442 after iteration 1 (run 21: 53,784 and 1,731)
     - die 81,519
     - 11,840 synthesized
     - ``14_closing_run.rst``
   * - 23
     - top, run 21's global route, each bus run down one M7 gcell column of its own (``2c1c184``); 14
       threads
     - detailed route to the end
     - -
     - -
     - -
     - 0
     - 0 after iteration 11 (10,945 after iteration 0, 52 after iteration 5); 75 min
     - die 81,519
     - 11,840 synthesized
     - ``15_m7_columns.rst``
   * - 24
     - both, ``make signoff`` from a clean checkout of ``2c1c184``, continued at ``7a1aae9`` from the top's
       ECO after GRT-0116; 14 threads; release 1.0
     - tile SIGNOFF PASS; top SIGNOFF FAIL (slack, clocks, and the electrical row left from run 19)
     - -2.5 ps (top, SS); flat -13.1 ps
     - -9.0 ps (top, SS)
     - -26.9 ps (top, FF); flat -39.5 ps
     - 0
     - 0 (detailed route and ECO route)
     - die 81,519
     - 11,840 synthesized
     - ``16_closing_run.rst``
   * - 25
     - top, run 24's placement, the clock tree by band with the project's register leaves and gate steps;
       14 threads
     - global route (detailed route stopped at its first script, FLW-9131)
     - +0.69 ps (flow, after repair)
     - 0.0 ps
     - +10.0 ps (flow, after repair; -8.7 ps before)
     - 0
     - -
     - die 81,519
     - 11,840 synthesized
     - ``17_banded_clock_tree.rst``
   * - 26
     - both, ``make signoff`` from a clean checkout of ``fb25c61`` through the top's detailed route, the
       physical ECO failed (DRT-1231, then 1,259 markers), continued at ``96b34f3`` from the ECO stage
       with threshold-voltage swaps only; 14 threads; release 1.0
     - tile SIGNOFF PASS; top SIGNOFF PASS; flat timing passes
     - +6.2 ps (top, SS); flat +5.3 ps
     - 0.0 ps
     - +4.9 ps (top, FF); flat +4.6 ps
     - 0
     - 0 (detailed route; the failed ECO's reroute left 1,259 and was not kept)
     - die 81,519
     - 11,840 synthesized
     - ``18_closing_run.rst``
   * - 27
     - both, ``make signoff`` from a clean checkout of ``96b34f3`` in one pass (2 h 15 min), then
       ``signoff run --release`` on each level; 14 threads; release 1.0
     - tile SIGNOFF PASS; top SIGNOFF PASS, also with ``--release``; every project check passes
     - +6.2 ps (top, SS); flat +5.3 ps
     - 0.0 ps
     - +4.9 ps (top, FF); flat +4.6 ps
     - 0
     - 0 (detailed route)
     - die 81,519
     - 11,840 synthesized
     - ``19_release_run.rst``
   * - 28
     - top, run 27's routed database in a clean clone of ``e81cee9``, the physical ECO with the
       non-default rules taken off (``ECO_PHYSICAL=1``), then ``make signoff``; 14 threads
     - tile SIGNOFF PASS; top SIGNOFF PASS; every project check passes
     - +5.9 ps (top, SS); flat +5.4 ps
     - 0.0 ps
     - +5.9 ps (top, FF); flat +5.9 ps
     - 0
     - 0 (detailed route and the ECO's incremental route)
     - die 81,519
     - 11,840 synthesized
     - ``20_eco_route_rules.rst``
   * - 29
     - top, run 27's routed tile with views written as ``VIEW_PIN_SLEWS`` 1 wrote them, the top from
       synthesis; clone of ``9f34368``; 14 threads
     - global placement diverged (GPL-0305): its first timing-driven repair put 2,858 buffers on 627
       nets at an overflow of 0.63 (+11.9%)
     -
     -
     -
     -
     -
     -
     -
     - ``21_view_tables.rst``
   * - 30
     - top, run 27's routed tile with the first table views (``449edfb``), the load nets held from
       repair in global placement (``3f3e7a8``); 14 threads
     - global route; detailed route stopped in its first iteration when the views changed again
     - +0.09 ps (flow, global route)
     -
     - +8.80 ps (flow, global route)
     - 0
     -
     -
     -
     - ``21_view_tables.rst``
   * - 31
     - views of both levels from run 27's final databases (``449edfb``, then ``d352b88``) against run 27's
       flat chip, both comparisons at SS, TT and FF in both modes; scratch sessions
     - the top's views within 0.1 ps of flat timing everywhere; the tiles' views optimistic in setup out of
       the tiles at FF (13.8 ps) and TT (5.7 ps) and in hold into two pins at SS (4.2 ps)
     -
     -
     -
     -
     -
     -
     -
     - ``21_view_tables.rst``
   * - 32
     - both, ``make signoff`` from a clean checkout of ``d352b88`` in one pass (3 h 12 min), the lock beside
       the clone, then ``signoff run --release`` on each level; 14 threads; release 1.1
     - tile SIGNOFF PASS, also with ``--release``; top SIGNOFF FAIL (hold at FF); 20 of 23 project steps
       pass (top sign-off, flat timing and the tiles' views against flat timing fail)
     - +4.5 ps (top, SS); flat +2.8 ps
     - 0.0 ps
     - -22.7 ps (top, FF, 69 endpoints); flat -22.7 ps
     - 0
     - 0 (detailed route)
     - die 81,519
     - 11,157 own cells
     - ``22_release_1_1.rst``
   * - 33
     - top, run 32's routed database in a clone of ``d352b88`` with the physical ECO (``ECO_PHYSICAL=1``),
       then ``signoff run`` on the top alone; 14 threads
     - slack passes in both modes; verdict FAIL on levels and record, which the side run does not serve
     - +3.3 ps (top, SS)
     - 0.0 ps
     - +5.0 ps (top, FF)
     - 0
     - 0 (detailed route and the ECO's incremental route)
     - die 81,519
     - 11,157 own cells
     - ``22_release_1_1.rst``
   * - 34
     - both, ``make signoff`` from a clean checkout of ``e7a07bd`` in one pass (3 h 36 min), the lock beside
       the clone; 14 threads; release 1.1's second build
     - tile SIGNOFF PASS; top SIGNOFF FAIL (setup at SS, and the pending row of run 32's hold misses); 21 of
       23 project steps pass (top sign-off and flat timing fail); both view comparisons pass
     - -11.3 ps (top, SS, 23 endpoints); flat -8.2 ps
     - -100.1 ps (top)
     - +5.3 ps (top, FF); flat +5.3 ps
     - 0
     - 0 (detailed route and the ECO's incremental route)
     - die 81,519
     - 11,157 own cells
     - ``23_eco_timing.rst``
   * - 35
     - top, run 32's routed database in a clone of ``e7a07bd``: the fill stage's ECO, then sign-off's timing
       group alone; 4 threads
     - the ECO's hold buffers from the flow's cell list; the swap pass read +12.3 ps of setup where sign-off
       read +3.7 ps
     - +3.7 ps (top, SS)
     - 0.0 ps
     - +2.0 ps (top, FF)
     -
     - 0 (the ECO's incremental route)
     - die 81,519
     - 11,157 own cells
     - ``23_eco_timing.rst``
   * - 36
     - as run 35, with the leaf buffers renamed before the ECO's sessions and the swap pass reading the
       constraints after the routed parasitics
     - the swap pass and sign-off agree (+12.47 and +12.5 ps)
     - +12.5 ps (top, SS)
     - 0.0 ps
     - +1.8 ps (top, FF)
     -
     - 0 (the ECO's incremental route)
     - die 81,519
     - 11,157 own cells
     - ``23_eco_timing.rst``
   * - 37
     - as run 36, hold margin 16 ps
     - 1,525 ECO cells, 3,033 nets routed again
     - +12.2 ps (top, SS)
     - 0.0 ps
     - +7.6 ps (top, FF)
     -
     - 0 (the ECO's incremental route)
     - die 81,519
     - 11,157 own cells
     - ``23_eco_timing.rst``
   * - 38
     - top, run 34's routed database in a clone of ``e6bd720``: the fill stage's ECO and the final stages (6
       threads), then sign-off and the project's flat timing and view checks (14 threads)
     - sign-off fails only on the record, which it compared with run 32's; flat timing +9.1 ps setup and
       +6.3 ps hold; the tiles' views within 0.2 ps of flat timing
     - +10.7 ps (top, SS)
     - 0.0 ps
     - +10.2 ps (top, FF)
     -
     - 0 (the ECO's incremental route)
     - die 81,519
     - 11,157 own cells
     - ``23_eco_timing.rst``
   * - 39
     - both, ``make signoff`` from a clean checkout of ``940c056`` in one pass (2 h 57 min), the lock beside
       the clone; 14 threads; then ``signoff run --release`` on each level; release 1.1
     - SIGNOFF PASS at both levels, plain and with ``--release``; 23 of 23 project steps pass; both view
       comparisons pass (0.2 ps at worst at the tiles, 0.1 ps at the top's ports)
     - +10.7 ps (top, SS); flat +9.1 ps
     - 0.0 ps
     - +10.2 ps (top, FF); flat +6.3 ps
     - 0
     - 0 (detailed route and the ECO's incremental route)
     - die 81,519
     - 11,157 own cells
     - ``24_release_1_1_signoff.rst``
   * - 40
     - both, release 1.2's base with spares, ``make tile-final tile-abstract`` then ``make top-final`` in
       the main checkout (8 threads)
     - tile: SIGNOFF PASS (28 passed); top: detailed route ended with 12 violations, and the fill stage's
       ECO (routed extraction before it: setup -70.1 ps, hold -2.9 ps; 80 cells new or resized) stopped
       with 10 markers left (FLW-9180), so no final top
     - +5.4 ps (tile, SS); top -0.6 ps at global route, -70.1 ps routed before the ECO
     - -1,909 ps (top, routed before the ECO)
     - +8.9 ps (tile, FF); top -2.9 ps routed before the ECO
     - 0
     - 12 (top's detailed route)
     - die 81,519
     - 266 top spare cells and ties, 228 in each tile
     - ``25_release_1_2_base.rst``
   * - 41
     - top, release 1.2's base with the tile edge strips closed and the load buses planned in the
       estimate, ``make top-final`` in the main checkout (8 threads); a first attempt stopped in its
       detailed route
     - final top (``make top-final`` exit 0): detailed route 19,167 markers after the first iteration,
       6 from the 28th on, all against the strips; the fill stage's ECO opened them, changed 205 cells
       and routed 404 nets to 0 markers, then 131 Vt swaps; sign-off fails on port skew (86.2 ps at SS,
       at most 44.6 ps; the strip's ``strip_data`` registers early), drc and mutants not read
     - +0.73 ps at global route, -69.3 ps routed before the ECO, +9.22 ps at the flow's end
     - -160 ps (routed before the ECO)
     - +18.02 ps at global route, -9.64 ps routed before the ECO, +4.81 ps at the flow's end
     - 0
     - 0 after the ECO's incremental route
     - die 81,519
     - hold buffers 3,351 at the tree, 109 at global route
     - ``26_release_1_2_base_tile_edges.rst``
   * - 42
     - top, release 1.2's base: run 41's route with the fill stage's ECO again, its port-clock pass
       judging FF and SS (``64f49b3``), then the final stage; main checkout (8 threads)
     - SIGNOFF PASS at the top (29 passed, lock passed; the tile signed off again on ``64f49b3``, 28
       passed): the base closed; 7 clock buffers to SLVT (run 41: 36), 223 cells new or resized, 444
       nets routed again to 0 markers, 83 Vt swaps; manifest written
     - +10.5 ps (sign-off); -69.3 ps routed before the ECO; +9.21 ps at the flow's end
     - 0 (sign-off)
     - +7.4 ps (sign-off); +8.24 ps at the flow's end
     - 0
     - 0
     - die 81,519
     - cell area 3,450 um2
     - ``27_release_1_2_base_closed.rst``
   * - 43
     - top, the metal-only change of the reset configuration on run 42's base, ``make eco-final``
       (8 threads); a first attempt left 18 new nets without wires
     - 16 bits: 2 by exchanged reset gates, 14 on 18 spares (0.9 to 22.1 um), 50 nets routed again to
       0 markers; sign-off of ``hallstatt_iso_eco``: all but ``frozen`` (``layer/M1``, 45 V1 vias) and
       ``record`` passed, equivalence with the new RTL passed and failed against the base netlist (16
       registers); the M1 mask differs by 42 via enclosure slivers (``scripts/m1_mask.py``)
     - +9.6 ps (sign-off)
     - 0
     - +8.1 ps (sign-off)
     - 0
     - 0
     - die 81,519
     - 18 spares used, 206 and 42 ties left at the top
     - ``28_release_1_2_metal_eco.rst``
   * - 44
     - both, ``make signoff NUM_CORES=8`` on the main checkout's build (nothing rebuilt), 1 h 56 min
     - tile SIGNOFF PASS (27 passed), changed top SIGNOFF OPEN (29 passed, ``frozen`` open); 28 of 32
       project steps: the M1 comparison, the views' optimism fault (a script fault, mended in
       ``202b470``), the Vt report (the build outside the checkout) and the final spare reach (27.8 um,
       planned 25) failed; views within 0.3 ps (tiles) and 0.1 ps (top) of flat timing
     - +9.6 ps (sign-off); flat +7.8 ps
     - 0
     - +8.1 ps (sign-off and flat)
     - 0
     - 0
     - die 81,519
     - spares left 206 and 42 ties at the top
     - ``28_release_1_2_metal_eco.rst``
   * - 45
     - tile, ``make handoff-tile-database NUM_CORES=8`` from a clean build on ``e137f0c`` (22 min)
     - final, views; every placed cell and every GDS layer equal to release 1.2's base tile
       (``base/manifest.json``)
     - -
     - -
     - -
     - -
     - -
     - 4,815 (die)
     - 44,142 placed
     - ``29_reset_port_close.rst``
   * - 46
     - top, six trials of ``port_close.tcl`` on ``1d3fa41``, each from global placement to the tree
       stage, 8 threads
     - tree stage; the tower take crossing the die (synthesised -86.4 ps, moved or copied -40.2 to
       -295.5 ps)
     - -40.2 to -295.5 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``29_reset_port_close.rst``
   * - 47
     - top, ``make handoff-top-database NUM_CORES=8`` on ``7033f2c`` from synthesis, route stage on 14
       threads
     - final (GDS); detailed route 1 h 48 min, 57 iterations, 19 markers at the tile strips; the fill
       stage's ECO 41 cells, 82 nets, 7 Vt swaps; sign-off of both levels side by side: tile SIGNOFF PASS (27 passed), top SIGNOFF FAIL
       (27 passed; ``slack``, ``rst_n`` to ``tower_ready`` -11.19 ps at SS, and ``levels``)
     - -11.18 ps after the ECO (``tower_ready`` alone; -26.8 ps at global route, -27.14 ps routed before
       the ECO)
     - -11.18 ps
     - +12.89 ps (the flow's)
     - 0
     - 0 after the ECO's route
     - die 81,519
     - -
     - ``29_reset_port_close.rst``
   * - 48
     - top, trial on ``7033f2c`` with NOR2x2 in the lanes and the tower's gate at ``rst_n``, 2 threads,
       not kept
     - global route
     - -40.3 ps (``tower_ready``; lanes -6.5 and -7.1)
     - -53.9 ps
     - met at the margin
     - 0
     - -
     - die 81,519
     - -
     - ``29_reset_port_close.rst``
   * - 49
     - top, the final stage on run 47's routed database with ``port_eco.tcl`` (the ``tower_ready`` gate
       built again, its nets routed incrementally with the wire north on M7), three builds on
       ``e23bc5e``, ``ef9b7fd`` and ``9b50dbd``, 8 threads
     - final (GDS); the ECO: 5 cells out, 5 in, 3 and 8 Vt swaps, incremental route to 0 markers;
       ``make signoff NUM_CORES=8``: tile and top SIGNOFF PASS (27 and 29 passed), flat timing passed,
       project checks 24 of 28 (top views against flat, spare reach 31.0 um, the Vt report failed) (third build; the second's flat timing read -4.0 ps at six inputs' endpoints)
     - +1.6 ps (sign-off, ``rst_n`` to ``cand0_ready``; ``tower_ready`` +7.8 ps, run 47 -11.19 ps);
       flat +1.6 ps
     - 0
     - +9.2 ps at FF (sign-off and flat)
     - 0
     - 0 markers after the ECO's route
     - die 81,519
     - -
     - ``30_tower_gate_eco.rst``
   * - 50
     - both, ``make signoff NUM_CORES=8`` on run 49's databases at ``ebf4032``, the top's views written
       again with the new view scripts
     - sign-off: tile and top SIGNOFF PASS (27 and 29 passed), project checks 27 of 28 (spare reach
       31.0 um failed)
     - +1.6 ps (sign-off, as run 49)
     - 0
     - +9.2 ps at FF
     - 0
     - 0
     - die 81,519
     - -
     - ``31_spare_reach.rst``
   * - 51
     - top, the final stage of ``310d567`` on run 47's routed database (the port ECO and three cells
       moved within the spare reach), 8 threads
     - final (GDS); ``make signoff NUM_CORES=8``: tile and top SIGNOFF PASS (27 and 29 passed), project
       checks 28 of 28, spare reach 23.3 um
     - +1.6 ps (sign-off, ``rst_n`` to ``cand0_ready``); flat +1.6 ps
     - 0
     - +9.2 ps at FF (sign-off and flat)
     - 0
     - 0 markers after the ECO's route
     - die 81,519
     - -
     - ``31_spare_reach.rst``
