Run 32: the release 1.1 run
===========================

Run 32 is ``make signoff NUM_CORES=14`` from a clean clone of ``d352b88``, under ``env -i`` with an empty
home, with the specification's lock beside the clone, on the 15-core machine. It started at 07:25:41 UTC
and ended at 10:38:03 (11,542 s, 3 h 12 min), with ``signoff: 20 passed, 3 failed``. ``signoff run --release`` ran on each level from its build.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tile, synthesis to GDS
     - the same tile as run 27 (same figures in every sign-off item)
   * - tile views
     - 764 check tables and 116 arc tables a corner, written side by side
   * - top, global placement
     - 504 load nets held from repair, +3.91% timing-driven area, converged
   * - top, clock tree and its repair
     - top registers 541 to 579 ps at SS after 282 step buffers; 3,186 hold buffers (run 27: 2,258)
   * - top, global route and its repair
     - no overflow; 1,395 buffers on 1,124 nets and 472 hold buffers; the flow's setup -4.91 ps and hold
       +5.71 ps on the global route's parasitics (run 27: +1.02 and +10.00 ps)
   * - top, detailed route
     - 12,962 violations after the first iteration (run 27: 9,583), 0 at the end
   * - top, timing ECO on the routed database
     - on the extracted routing, setup -107.5 ps (TNS -2,040 ps) and hold -17.3 ps; 103 threshold-voltage
       swaps brought setup to +4.5 ps (run 27: 3 swaps). ``ECO_PHYSICAL`` is 0, so hold was not repaired

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hallstatt_iso (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
   rebuilt, faults, record
       hold/func/FF fail -0.022705 ns (at least 0), u_result_fifo_0.read_select[5]$_SDFFE_PN0P_/QN to
       u_result_fifo_0.g_entry[6].stored[6]$_DFF_P_/SI; 69 of 9604 endpoints miss, by 0.5088 ns in all

The lock check passed at both levels (``PASS  lock  2 of 2 items passed``). With ``--release`` the tile
gave SIGNOFF PASS (28 passed, 441 s) and the top SIGNOFF FAIL (29 passed; failed: slack, 1,729 s).

The top's hold misses are shift paths inside the result FIFO (a register's output into the next entry's
scan input), at FF in both modes, and flat timing finds the same 69 endpoints at -22.7 ps. They appear
only after detailed routing: the flow's hold was +5.7 ps on the global route's parasitics. The heavier
top (more hold buffers into the tiles, whose views no longer hide the tiles' own hold needs) routed with a
third more violations in the first iteration and longer detours, and the timing ECO, with the physical
part off as in release 1.0, only swaps threshold voltages for setup.

.. list-table:: Release 1.1 against release 1.0 (run 27), ps
   :header-rows: 1

   * - figure
     - run 27
     - run 32
   * - top setup, SS
     - +6.2
     - +4.5
   * - top hold, FF
     - +4.9
     - -22.7 (69 endpoints)
   * - top hold, TT and SS
     - +11.8, +19.9
     - +3.0, +17.8
   * - top port skew, SS, TT, FF
     - 24.2, 31.1, 36.0
     - 27.5, 16.4, 15.8
   * - flat setup SS, hold FF
     - +5.3, +4.6
     - +2.8, -22.7
   * - flat insertion, skew SS, skew FF
     - 529.9, 66.3, 55.5
     - 531.2, 76.2, 64.8
   * - tile setup SS, hold FF
     - +14.9, +5.5
     - +14.9, +5.5

Project checks
--------------

.. code-block:: text

   failed: top-signoff flat-timing model-vs-flat
   signoff: 20 passed, 3 failed

- Flat timing: setup at SS +2.8 ps, hold at FF -22.7 ps at the same 69 endpoints, in ``func``,
  ``shift`` and the flow's mode. Insertion at most 531.2 ps at SS, skew 76.2 ps at SS and 64.8 ps at FF
  over all 34,345 flops (``clock-insertion`` passed).
- ``model-vs-flat`` failed on 59 tile outputs in setup, 14 at TT (worst +4.7 ps) and 45 at FF (worst
  +11.6 ps, ``u_tile_11/result_sum[5]``). Every other run is within 1.0 ps, hold at SS included: the
  top now keeps ``load_valid`` under its 160 ps limit.
- ``top-model-vs-flat`` passed: no port reads more slack on the top's views than flat timing, in any of
  the twelve runs.
- Both fault steps on views with checks 20 ps low failed their comparison, as they must, and so did the
  older faults (a missing SPEF, a truncated view, a broken hand-off, a planted channel cell, missing
  channel straps).
- Vt mix: top RVT 82.0%, LVT 16.6%, SLVT 1.4% of 22,904 cells; tile as in run 27. The hand-off views
  read back (``handoff-views`` passed), and the scan shift simulation passed (top chains of 4,291 to
  4,295 flops).

Run 33: the physical ECO on run 32's routed top
-----------------------------------------------

A clone of ``d352b88`` took run 32's build and ran the flow's fill stage again with ``ECO_PHYSICAL=1``,
then the final stages and ``signoff run`` on the top alone (14 threads). This is a continuation, not a
release:

.. code-block:: text

   [INFO FLW-9166] ECO cells new or resized: 425
   [INFO FLW-9167] ECO nets to route again: 850
   [INFO FLW-9175] ECO: non-default rules taken off 387 nets ahead of the incremental route
   [INFO FLW-9181] ECO: the incremental route left no marker
   [INFO FLW-9148] Threshold-voltage swaps made on the routed database: 108

Its sign-off passed slack in both modes at every corner: setup at SS +3.3 ps, hold at FF +5.0 ps, at TT
+14.7 ps and at SS +18.0 ps. The verdict was FAIL on ``levels`` (the tile has no run of its own in that
folder) and ``record`` (its figures against the record of ``d352b88``, which holds run 27's; its power,
8.7 mW against run 32's 25.6 mW, was not traced). The 425 new cells are HB4xp67, which the other stages
bar. Flat timing, the views' comparisons and the rest of ``make signoff`` were not run on it.
