Runs 34 to 38: the physical ECO in the release build, and the ECO's own timing
==============================================================================

Release 1.1's first build (run 32, ``d352b88``) missed hold at FF at the top by 22.7 ps on 69 shift paths
inside the result FIFO, with the physical ECO off; run 33 had closed them on the same routed database
with it on (runs/22_release_1_1.rst). Commit ``e7a07bd`` turned the physical ECO on, held its hold repair
to the flow's dont-use list, and aimed the threshold-voltage swaps at 12 ps of setup. Run 34 is the
``make signoff`` of that commit. Runs 35 to 37 repeat the fill stage's ECO on run 32's routed database,
and run 38 on run 34's, to find why the ECO's own timing and sign-off disagreed.

The hold paths
--------------

Each miss of run 32 runs from a register's ``QN`` straight to the scan input of a result FIFO entry.
The entry's clock passes its clock gate, whose arc alone is 98.7 ps at FF, and reaches the entry 90 ps
after the launching register's clock (run 32, ``u_result_fifo_0.read_select[5]`` to
``g_entry[6].stored[6]``: launch clock 270.9 ps, capture clock 360.7 ps). Such a path needs about 90 ps
of data delay at FF, and the hold buffers that the global route's repair put there fell short once the
detailed route's parasitics were extracted. The physical ECO repairs them on the routed RC.

Run 34: ``make signoff`` of ``e7a07bd``
----------------------------------------

``make signoff NUM_CORES=14`` from a clean clone of ``e7a07bd`` under ``env -i`` with an empty home and
the specification's lock beside the clone, 11:23:02 to 14:58:54 UTC (12,952 s, 3 h 36 min; runs 35 to
37 shared the machine at 4 threads for part of it). It ended ``signoff: 21 passed, 2 failed``
(top-signoff, flat-timing).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tile, synthesis to GDS
     - the same tile as runs 27 and 32 (same figures in every sign-off item)
   * - tile views
     - outputs with a 15 fF ``max_capacitance`` (``ebbcb19``)
   * - top, global placement
     - +3.91% timing-driven area, converged (one divergence warning, reverted to the best snapshot, as in
       run 32)
   * - top, clock tree and its repair
     - 1,572 hold buffers (run 32: 3,186)
   * - top, global route and its repair
     - no overflow; 1,233 buffers on 1,046 nets and 348 hold buffers; the flow's setup -14.6 ps and hold
       +4.2 ps on the global route's parasitics
   * - top, detailed route
     - 13,173 violations after the first iteration, 0 at the end (76 min)
   * - top, ECO on the routed database
     - on the extracted routing, setup -108.5 ps and hold -2.9 ps; 259 cells new or resized, 516 nets routed
       again to no marker; 145 threshold-voltage swaps to a setup of +12.0 ps as the swap pass read it

.. code-block:: text

   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hallstatt_iso (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
   rebuilt, faults, record
       fail setup/func/SS: -0.011299 ns (at least 0), tower_valid to u_tower_input.strip_data[14]$_DFFE_PP_/D;
       23 of 9604 endpoints miss, by 0.1001 ns in all
       fail pending/hold/*/FF: nothing fails under the pending row hallstatt_iso:slack:hold/*/FF: remove the row

The lock check passed at both levels. The hold misses are gone (hold at FF +5.3 ps, TT +17.9 ps, SS
+28.2 ps, in both modes), and the pending row written for them therefore fails too. Setup at SS misses
by 11.3 ps at 23 endpoints; the report lists the worst five, all from ``tower_valid`` into the strip's
data registers, where the swap pass had read +12.0 ps. Flat timing gives the same picture: setup at SS
-8.2 ps at 15 endpoints, every one of them a ``strip_data`` register, hold at FF +5.3 ps,
insertion at most 531.3 ps, skew 68.3 ps at SS and 51.5 ps at FF. The run was not repeated with
``--release``, since its plain verdict already fails.

Both view comparisons passed. With the 15 fF limit on the tiles' outputs, the tiles' views read no more
than 0.2 ps of slack over flat timing at any of the 2,628 pins in any run (run 32: 11.6 ps at FF and
4.7 ps at TT at 59 outputs), and the worst output net is 10.6 fF. The top's views stay within 0.1 ps at
every port. Figures are in doc/integration.rst, "The views against flat timing".

Runs 35 to 37: the ECO's timing on run 32's routed top
-------------------------------------------------------

Each ran the fill stage again on run 32's routed database (``5_2_route.odb``) in a scratch clone, 4
threads, then the final stages and sign-off's ``timing`` group alone.

.. list-table:: The ECO against sign-off on run 32's routed top (ps)
   :header-rows: 1

   * - run
     - ECO
     - cells, nets routed again
     - swaps
     - the swap pass's setup
     - sign-off setup SS
     - sign-off hold FF
   * - 35
     - ``e7a07bd``: the flow's dont-use list, hold margin 10
     - 494, 982
     - 132
     - +12.3
     - +3.7
     - +2.0
   * - 36
     - and the two timing fixes below
     - 492, 978
     - 133
     - +12.5
     - +12.5
     - +1.8
   * - 37
     - and a hold margin of 16 ps
     - 1,525, 3,033
     - 129
     - +12.2
     - +12.2
     - +7.6

Every incremental route ended with no marker. Run 35 also showed that the flow's cell list holds the
ECO to ``BUFx2`` and its kin where run 33 had used ``HB4xp67``.

In run 35 two faults made the swap pass read 8.6 ps more setup than sign-off, both on the paths from
``tower_valid`` into the strip:

1. The clock tree stage names each leaf buffer after its net. The ECO's sessions read a SPEF whose
   nodes on those nets (``clk_core_strip_leaf_1:10``) name the instance, and OpenSTA dropped them
   (``STA-1652``, on 22 leaf nets of the strip and the top), so the strip's leaves were timed without
   their wires. The buffers were renamed only at the end of the ECO. They are now renamed first, and the
   ECO's sessions read the renamed database.
2. The port budgets count from the register nearest the mean clock arrival, and the flow's SDC keeps the
   one chosen at the clock tree (``u_lane_input_0.g_entry[1].stored[40]``), while sign-off chooses again
   on the routed clock at each corner (``u_result_fifo_1.g_entry[11].stored[15]`` at SS in run 35). The
   swap pass now reads the constraints after the routed parasitics, so it chooses as sign-off does.

With both (``e6bd720``), the swap pass and sign-off agree within 0.1 ps. Hold at FF came out 8 ps under
the repair's margin once the new buffers' nets were routed, so the margin is 16 ps.

The same fill stage with ``ECO_PHYSICAL=0`` on run 32's routed top (the renaming, then the swaps alone)
ran in 50 s and made 133 swaps to +12.61 ps in the swap pass's reading, so the option still runs; its
hold stays at run 32's -17.3 ps, and it was not signed off.

Run 38: the same ECO on run 34's routed top
-------------------------------------------

A clone of ``e6bd720`` took run 34's build and ran the fill stage, the final stages and sign-off
(14 threads for sign-off, the ECO at 6). This is a continuation, not a release.

.. code-block:: text

   [INFO FLW-9140] Instances renamed apart from the net of the same name: 22
   [INFO FLW-9166] ECO cells new or resized: 1306
   [INFO FLW-9167] ECO nets to route again: 2605
   [INFO FLW-9181] ECO: the incremental route left no marker
   [INFO FLW-9143] Threshold-voltage swaps found: 166
   [INFO FLW-9148] Threshold-voltage swaps made on the routed database: 166

The swap pass stopped at +9.35 ps, at the enable of a result FIFO clock gate (``res1_ready`` to
``u_result_fifo_1.g_entry[5].u_gate.u_cell/ENA``), which no swap shortens further. Sign-off's timing
read setup at SS +10.7 ps and hold at FF +10.2 ps (TT +19.7 ps, SS +32.5 ps), in both modes.

The full sign-off of that top then ran into a folder of its own, with run 34's tile sign-off copied
beside it for the hierarchy check:

.. code-block:: text

   SIGNOFF FAIL hallstatt_iso (not signed off): 28 passed; failed: record; not applicable: lock, frozen,
   antenna, rebuilt, faults
       fail cell_area_um2: 3562.5, recorded as 3471.4 (within 69.4)
       fail hold_slack_ns: 0.010193, recorded as -0.022705 (within 0.0178)

The record it compared is run 32's, as committed at ``e6bd720``; a ``make signoff`` writes the record
instead (``--record``). The lock was not applicable, as that clone had no lock beside it. Every other
check passed, slack, clocks, DRC, LVS, power (25.67 mW) and IR drop (0.87%) among them. The project's
flat timing on the same top passed: setup at SS +9.1 ps, hold at FF +6.3 ps in ``func``, ``shift`` and
the flow's mode, insertion at most 530.8 ps, skew 67.5 ps at SS and 52.3 ps at FF. The tiles' views
against it passed in all twelve runs (+0.2 ps at worst). The Vt mix is RVT 82.4%, LVT 15.9%, SLVT 1.6%
of 24,201 cells. The top's own views, the hand-off and the scan simulation were not run on it.

Run 33's power, traced
----------------------

Run 33's sign-off of the top alone read 8.7 mW, against run 32's 25.6 mW (runs/22_release_1_1.rst).
Its power check noted that the power of ``iso_tile`` was only what Liberty and ``power.macro_mw`` state,
while run 34's notes that each ``iso_tile`` counts with the 1.408 mW of its own run: with no tile run in
its folder, run 33 counted the twelve tiles' 16.9 mW as nothing. Run 38 had the tile's run beside it and
read 25.67 mW.
