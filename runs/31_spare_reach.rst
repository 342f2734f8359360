Runs 50 and 51: sign-off with the new views, and the spare reach closed in the final stage
=========================================================================================

Run 49 (``30_tower_gate_eco.rst``) signed off both levels, but four of the project's 28 checks in its
``make signoff`` failed. Three were mended in the checks and the view writer, and shown to pass only by
runs of each alone. Run 50 is the whole ``make signoff`` again on run 49's databases; run 51 builds the
top's final stage again, with the cells beyond the spare clusters' reach moved, and signs it off.

Run 50: make signoff on run 49's databases
------------------------------------------

``make signoff NUM_CORES=8`` at ``ebf4032`` in the main checkout, with the specification's lock beside it
(16:18 to 18:00 UTC). The tile's views had a stale stamp, since ``flow/scripts/view_tables.tcl`` and
``view_tables.py`` changed at ``7dd5933``; the same scripts had written them again byte-identical at all
three corners (record 30), so the stamps were renewed with ``ADOPT_BUILD=1`` and the databases kept.
``make handoff`` wrote the top's views again with the new scripts, one corner a session.

- ``iso_tile`` SIGNOFF PASS (27 passed), ``hallstatt_iso`` SIGNOFF PASS (29 passed), each figure equal to
  run 49's.
- The project's checks: 27 of 28 passed. ``top-model-vs-flat`` passed in all twelve runs (worst optimism
  +0.0 ps; the paths from ``rst_n`` to the readys within it) and its two fault runs failed as they must;
  ``vt-insertion`` passed.
- ``top-floorplan-final`` failed, as expected: "21286 cells within 31.0 um of a spare cluster, worst
  wire11349 (spare_strip_5), planned 25 um".

The cells beyond the reach
--------------------------

Read on run 49's final database, every counted cell of the spine and the strip with its nearest cluster
centre:

.. list-table::
   :header-rows: 1

   * - cell
     - on the path of
     - place (um)
     - distance to ``spare_strip_5``
   * - ``wire11349`` (BUFx16f)
     - ``scan_out_0``'s chain end to ``scan_out_0_gate`` at the east edge
     - (239.5, 324.4)
     - 30.7 um
   * - ``wire11507`` (BUFx12f)
     - ``load_data[420]`` down the east column
     - (234.5, 324.7)
     - 25.7 um
   * - ``wire11514`` (BUFx12f)
     - a tower data register's QN (``u_tower_input.g_band[2].data[110]``, by ``load_slew11515``) down
       the east column
     - (233.9, 324.4)
     - 25.3 um

(Centres of the cells' boxes; the check reads ``wire11349`` at 31.0 um from its centre as it computes
it.) All three were placed by repair in run 47's route stage, at the strip's east end where the wires
turn south along the east edge. The strip's clusters are spread over the extent of its logic at global
placement, which ended about 30 um short of the die's east edge, and ``spare_strip_5`` stands at
209.6 um.

The mend
--------

``flow/hallstatt_iso/spare_reach.tcl``, sourced by ``port_eco.tcl`` (commit ``310d567``): each counted
cell of the spine and the strip more than 23 um from its nearest cluster centre is moved along the line
to that centre until it lies 23 um from it. The wires of its signal nets are taken up, and the cell is
legalized with the ECO's new cells (the fill round it taken out, every other cell locked) and routed with
the ECO's nets. After legalization each moved cell must lie within 25 um, or the stage fails.

The procedures alone, in a scratch session on run 49's final database, moved the three cells to 23.0 um
each with 0.3 um of legalization in all. The same session with a pull of 28 um stopped with "FLW-9263
spare reach: wire11349 lies 28.0 um from spare_strip_5 after legalization, over 25.0 um", so the guard
fails on a bad input. The guard has not been seen to fail inside the flow.

Run 51: the final stage and sign-off
------------------------------------

The build folder of the main checkout (run 45's tile, run 47's top through the route stage) was copied
into a clone of ``310d567``, and ``make top-final NUM_CORES=8`` ran there; the stamps kept every stage
but the final one. The final stage (16:20 to 16:49 UTC, with run 50 beside it):

- the ``tower_ready`` gate built again as in run 49, the rst_n fan-out's three buffers to SLVT;
- the three cells moved: ``wire11349`` to (232.0, 326.3), ``wire11507`` to (231.8, 325.5),
  ``wire11514`` to (231.7, 324.9) um, each 23.0 um from ``spare_strip_5``; 141 fill cells taken out
  round the 8 new or moved cells;
- the incremental route without markers and antenna violations, 8 threshold-voltage swaps (as in
  run 49), and the flow's final report at setup +1.55 ps and hold +15.49 ps at SS, equal to run 49's.

``make signoff NUM_CORES=8`` in the same clone (16:50 to 18:41 UTC) ended ``signoff: 28 passed, 0
failed``:

.. code-block:: text

   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hallstatt_iso: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok   21286 cells within 23.3 um of a spare cluster, worst wire11514 (spare_strip_5)
   ok   57 registers u_config.* with two spare clusters within 18.3 um
   flat_timing: PASS
   top_model_vs_flat: pass, no compared pin reads more slack on the views than flat by over 1.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 51
   * - top setup at SS, TT, FF (func)
     - +1.6, +20.1, +29.8 ps, ``rst_n`` to ``cand0_ready`` at each
   * - top hold at SS, TT, FF (func)
     - +29.7, +19.2, +9.2 ps
   * - top setup / hold in shift
     - SS +3.83 ns / FF +9.2 ps
   * - flat timing, func
     - setup +1.6 ps at SS, hold +9.2 ps at FF; shift and the flow's mode pass
   * - flat insertion and skew
     - at most 528.3 ps at SS; skew 80.6 ps at SS and 30.1 ps at FF over 34,503 flops
   * - top's views against flat timing
     - worst optimism +0.0 ps in all twelve runs (func and shift, SS, TT, FF, setup and hold)
   * - tile's views against flat timing
     - worst optimism +0.3 ps (``u_tile_3/result_sum[8]``, FF setup)
   * - Vt mix
     - SLVT 1.5%, 1.3% and 1.5%; RVT 79.1%, 85.2% and 79.6% (tile, top's own cells, chip)
   * - wire and power
     - 373,833 um; 25.79 mW at TT on the workload (run 49: 373,845 um)

The move shortened the three nets; no sign-off figure of the top but the wire length and power's last
digit differs from run 49's. ``runs/signoff.csv`` holds run 51's figures.

``signoff run --release`` on the same databases in the same clone, each level with its own ``--out``,
side by side (18:42 to 19:03 UTC):

.. code-block:: text

   SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hallstatt_iso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run took 1,237 s (``drc`` the longest, ``mutants`` 785 s, its survivor ``copy_timer[1]`` stuck
at 0 as before), the tile's 772 s.

The ECO's guards on bad inputs
------------------------------

The final stage's ECO stops on a net left without wires, on markers in its route's report, on a route
that wrote no report, and on a wire north with no run moved to M7. None of these had been seen to fail.
Their procedures (``eco_procs.tcl``, ``guides.tcl``) were run in a scratch session on run 51's final
database, each on a bad input, with the comparison that ``port_eco.tcl`` makes:

- ``eco_unrouted``: 0 nets without wires, and 1 once the wires of ``net11346`` were taken up, where the
  stage stops with FLW-9248.
- ``eco_route_markers``: 0 markers in the ECO's own report ``6_port_eco_drc.rpt``, 1 in a copy with one
  planted ``violation type: Short`` entry (FLW-9247 in the stage), and FLW-9179 on a report that does not
  exist.
- ``promote_guide_runs``: 0 runs moved on ``net11731`` (between two hold buffers), whose guides are all
  short, where the stage stops with FLW-9245 (on ``net11346``, with a 167 um run on M3, it moved 1).

Not shown: the antenna guard, which cannot fire on this kit (the platform has no antenna rules, and
sign-off's ``antenna`` item is not applicable), and the guard on a missing swap list. The stage itself was
not run on a bad input.

Not run: a ``make signoff`` from a clean clone, which would build every stage from synthesis at one
commit.
