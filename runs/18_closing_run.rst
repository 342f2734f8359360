Run 26: the closing make signoff
================================

Run 26 is ``make signoff NUM_CORES=14`` from a clean clone of commit ``fb25c61`` (the banded clock tree
of record 17), under ``env -i`` with an empty home, on the 15-core machine. It did not go through in one
pass: the top's physical ECO failed, and the run was continued twice from the routed database, the
second time at commit ``96b34f3``. What each part did:

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - tile, synthesis to GDS and views
     - 16:38 to 16:54
     - the same tile as runs 19 and 24
   * - top, synthesis to global route
     - 16:54 to 17:06
     - equal to run 25's trial line for line, apart from paths and run times: no overflow, setup
       +0.69 ps and hold +10.0 ps after the global route's repair
   * - top, detailed route
     - 17:06 to 18:09 (62 min 32 s)
     - 9,583, 1,216, 834, 59, 25, 25, 4, 4, 4, 4 and 0 violations after iterations 0 to 10
   * - top, physical ECO (``ECO_PHYSICAL`` 1, as ``fb25c61`` has it)
     - 18:09 to 19:47 (97 min 34 s)
     - failed, see below: 1,259 markers left
   * - the same checkout, ECO again with ``ECO_PHYSICAL=0``
     - 19:51 to 19:52
     - threshold-voltage swaps only; its sign-off found two name clashes, see below
   * - commit ``96b34f3``, ECO stage again, then ``make signoff``
     - from 20:24
     - see below

The physical ECO
----------------

On the routed database the flow read, before any change:

.. code-block:: text

   [INFO FLW-9160] ECO: before
   worst slack max -22.44
   worst slack min -5.40
   [INFO FLW-9163] Port registers: 524, mean early arrival 259.1 ps, late by more than 26 ps: 0; clock buffers moved to SLVT: 0
   [INFO FLW-9166] ECO cells new or resized: 261
   [INFO FLW-9167] ECO nets to route again: 522

(run 24: setup -68.74 ps, hold -43.95 ps, 93 port registers late, 8 clock buffers swapped.) The
incremental detailed route read 1,745 and 1,277 violations after its first two iterations and then
stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sideband_0.carry_pt\[2\]$_DFF_P_/SI does not have access point
   [INFO FLW-9173] ECO: the incremental route stopped on a pin without access; wires taken up: 20766 nets

The fallback of ``eco_route.tcl`` then routed the whole top again in the ECO's session: 11,015
violations after iteration 0, 2,395, 2,174, 1,328, 1,289, 1,282, and 1,259 from iteration 16 to
iteration 64, where it ended. Of the 1,259 markers, 1,237 are metal spacing, on M1 (654) and M2 (593),
and 1,236 name a clock net, nearly all against VDD or VSS, on the gated subtrees of the result buffers,
the gather stages and ``u_issue``'s query registers. The stage's own detailed route had routed the same nets with no
violation; why the session's second route did not was not traced (it routes on the guides the session
holds, without the clock and bus guides that the detailed route stage writes before it starts). The
error names its pin, where the fallback's comment assumed it did not; which new cell took that pin's
access was not traced either.

The ECO was run again on the stage's routed database (``5_2_route.odb``, unchanged by the failed ECO)
with ``ECO_PHYSICAL=0``: threshold-voltage swaps alone, no hold repair and no routing.

.. code-block:: text

   [INFO FLW-9143] Threshold-voltage swaps found: 3
   [INFO FLW-9148] Threshold-voltage swaps made on the routed database: 3
   worst slack max 6.20
   worst slack min -5.40

The flow's hold figure counts the strip registers' extra 25 ps of hold margin (``STRIP_HOLD_MARGIN``),
which sign-off does not.

Two name clashes
----------------

``signoff run --release`` on that database stopped in every check that reads the netlist with Yosys,
and found 21 nets without parasitics:

.. code-block:: text

   ERROR: Cannot add cell `\clk_core_strip_leaf_0' because a signal with the same name was already created
   fail SS: 21 of 21086 loaded nets have no or partial parasitics (unrouted or open?): clk_core_top_leaf_0, ...

The register leaves of record 17 give the buffer and its net one name, and the netlist declares a wire
and a cell of that name. Its slack and clock checks passed, failing only on the pending rows under which
nothing failed any more. Commit ``96b34f3`` renames every instance that shares its name with a net at the
end of the ECO stage (``eco.tcl``: ``Instances renamed apart from the net of the same name: 21``), makes
``ECO_PHYSICAL`` 0 the default in ``config.mk``, and removes the top's slack and clock rows from
``signoff/pending``. The checkout was taken to ``96b34f3``, its stamps written again (``make -n``:
``stamp build/hallstatt_iso/stamps/5_route: flow/hallstatt_iso/eco.tcl, setting ECO_PHYSICAL, value
ECO_PHYSICAL``), the ECO stage run alone (ORFS ``do-5_3_fillcell do-5_route do-5_route.sdc``, 20:24 to
20:25), and ``make signoff`` run again from the top's final stage.

Run 26 is therefore a clean checkout of ``fb25c61`` through the top's detailed route, continued at
``96b34f3`` from the ECO stage; ``96b34f3`` changes ``eco.tcl``, ``config.mk``'s ECO setting and
``signoff/pending`` only.

Results
-------

``make signoff`` at ``96b34f3`` ran from 20:25 to 21:19 and ended ``signoff: 21 passed, 0 failed``:

.. code-block:: text

   SIGNOFF PASS iso_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hallstatt_iso: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: PASS
   clock_insertion: PASS
   vt_mix: PASS SLVT 0.5% (at most 25%), RVT 86.6% (at least 30%)
   check_views: PASS

.. list-table::
   :header-rows: 1

   * - ``hallstatt_iso``
     - run 24
     - run 26
   * - setup at SS, ``func``
     - -2.5 ps (6 endpoints)
     - +6.2 ps (``u_gather.g_gather[4].stored_count[1]`` to ``u_gather.g_lane[0].count[5]``)
   * - hold at FF, ``func`` and ``shift``
     - -26.9 ps (34 endpoints)
     - +4.9 ps (a scan hop between result-buffer entries)
   * - port skew at SS, TT, FF (at most 44.6 ps)
     - 63.4, 85.8, 98.3 ps
     - 24.2, 31.1, 36.0 ps
   * - mean clock arrival at SS, TT, FF
     - 534.0, 394.2, 314.1 ps
     - 487.5, 357.7, 283.7 ps
   * - clock slew at TT (at most 60 ps)
     - 96.5 ps, 26 pins over
     - 31.3 ps
   * - data slew at SS (at most 320 ps)
     - 311 ps
     - 314 ps
   * - flat setup at SS / hold at FF
     - -13.1 ps (17 endpoints) / -39.5 ps (95)
     - +5.3 ps / +4.6 ps
   * - flat insertion at SS, skew at SS and FF
     - 597.4 ps, 95.3 and 127.7 ps
     - 529.9 ps, 66.3 and 55.5 ps
   * - Vt mix, own cells
     - RVT 87.6%, LVT 11.1%, SLVT 1.4% of 24,533
     - RVT 86.6%, LVT 12.8%, SLVT 0.5% of 20,757
   * - utilization, IR drop VDD / VSS, power at TT
     - 75.2%, 0.62% / 0.78%, 24.48 mW
     - 74.9%, 0.60% / 0.82%, 24.93 mW
   * - final floorplan check
     - 3 hold buffers in a channel (then counted as logic)
     - passed

The tile is the tile of runs 19 and 24, with the same figures. The views against flat timing (20 worst
paths each): the tiles' views read 11.2 to 72.0 ps of setup at SS too much into the tiles and 17.4 to
30.3 ps out of them, and 5.3 to 11.0 ps of hold at FF; the top's views 29.8 to 41.6 ps of setup at SS in
and 8.9 to 15.4 ps out, and 17.3 to 24.4 ps in and 10.2 to 17.9 ps out of hold at FF.

With nothing failing under them, the last rows of ``signoff/pending`` (flat timing and the final
floorplan check) were removed after this run; the file is empty.

``signoff run --release`` on the same build then gave ``SIGNOFF PASS iso_tile: 27 passed`` (616 s, run
while the project's checks went on) and ``SIGNOFF PASS hallstatt_iso: 29 passed`` (1,401 s, likewise).
