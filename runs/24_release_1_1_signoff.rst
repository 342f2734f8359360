Run 39: release 1.1, signed off at both levels
==============================================

Run 39 is ``make signoff NUM_CORES=14`` from a clean clone of ``940c056``, under ``env -i`` with an empty
home and the specification's lock beside the clone, alone on the 15-core machine. It is the first
``make signoff`` of the flow after ``e6bd720``, whose ECO times the routed top as sign-off does (runs
34 to 38). It started at 16:37:26 UTC and ended at 19:34:26 (10,620 s, 2 h 57 min) in one pass, with
``signoff: 23 passed, 0 failed``. ``signoff run --release`` then ran on each level from its build, the
two side by side at ``-j 6``.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tile, synthesis to GDS
     - the same tile as runs 27, 32 and 34: its final netlist equals run 34's, and every sign-off figure
       is as there
   * - top, synthesis to detailed route
     - as in run 34, step for step: +3.91% timing-driven area at global placement, 1,572 hold buffers after
       the tree, 1,233 buffers on 1,046 nets and 348 hold buffers at global route (the flow's setup
       -14.6 ps and hold +4.2 ps on the global route's parasitics), 13,173 violations after the detailed
       route's first iteration and 0 at its end (64 min)
   * - top, ECO on the routed database
     - leaf buffers renamed; on the extracted routing setup -108.5 ps and hold -2.9 ps; 1,306 cells new or
       resized, 2,605 nets routed again to no marker; 166 threshold-voltage swaps to setup +12.2 ps and hold
       +8.8 ps as the ECO's last session read them (11 min)
   * - top, final netlist
     - equal to run 38's, the same ECO on run 34's routed top

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hallstatt_iso: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels (``PASS  lock  2 of 2 items passed``). ``record`` is not
applicable in ``make signoff``, which writes the figures to runs/signoff.csv with ``--record``; the
release runs below compare them.

With ``--release``:

.. code-block:: text

   SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hallstatt_iso: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 447 s and the top's 1,483 s, side by side; both passed the lock
check and the record (17 of 17 figures for the tile, 18 of 18 for the top).

.. list-table:: Release 1.1 against release 1.0 (run 27) and its earlier builds (runs 32 and 34), ps
   :header-rows: 1

   * - figure
     - run 27
     - run 32
     - run 34
     - run 39
   * - top setup SS, TT, FF
     - +6.2, -, -
     - +4.5, -, -
     - -11.3, +123.7, +188.3
     - +10.7, +126.8, +186.1
   * - top hold FF, TT, SS
     - +4.9, +11.8, +19.9
     - -22.7, +3.0, +17.8
     - +5.3, +17.9, +28.2
     - +10.2, +19.7, +32.5
   * - top port skew SS, TT, FF
     - 24.2, 31.1, 36.0
     - 27.5, 16.4, 15.8
     - 23.3, 15.9, 19.6
     - 23.7, 16.1, 20.1
   * - flat setup SS, hold FF
     - +5.3, +4.6
     - +2.8, -22.7
     - -8.2, +5.3
     - +9.1, +6.3
   * - flat insertion, skew SS, skew FF
     - 529.9, 66.3, 55.5
     - 531.2, 76.2, 64.8
     - 531.3, 68.3, 51.5
     - 530.8, 67.5, 52.3
   * - tile setup SS, hold FF
     - +14.9, +5.5
     - +14.9, +5.5
     - +14.9, +5.5
     - +14.9, +5.5

Release 1.1 keeps every margin of release 1.0: top setup at SS +10.7 against +6.2 ps, hold at FF +10.2
against +4.9 ps, flat +9.1 and +6.3 against +5.3 and +4.6 ps, the tile unchanged. The shift mode gives
the same hold (the worst path is the same at each corner) and setup of +6.44 ns at SS.

Project checks
--------------

.. code-block:: text

   signoff: 23 passed, 0 failed

- Flat timing (``flat-timing``, 430 s): setup at SS +9.1 ps and hold at FF +6.3 ps in ``func``,
  ``shift`` and the flow's mode; no endpoint unclocked.
- Clock insertion (``clock-insertion``): at most 530.8 ps at SS from ``clk_core`` to any of the 34,345
  flops, skew 67.5 ps at SS and 52.3 ps at FF.
- ``model-vs-flat`` (393 s) passed: the tiles' views read no more slack than flat timing beyond the
  1.0 ps tolerance at any of the 2,628 pins in ``func`` or the 93 in ``shift``, at any corner; the worst
  is +0.2 ps (setup at TT at ``u_tile_3/result_sum[10]`` and at FF at ``u_tile_11/result_sum[10]``). The
  worst tile output net is ``u_tile_10/result_sum[4]`` at 10.61 fF at FF (sign-off's electrical check,
  limit 15 fF).
- ``top-model-vs-flat`` (289 s) passed: +0.1 ps at worst over 325 ports in ``func`` and 274 in
  ``shift``.
- Each comparison failed, as it must, on views whose 764 (tile) and 1,084 (top) check tables were lowered
  by 20 ps: 4,552 tile pins and 540 top ports over the tolerance. The older faults failed too (a missing
  SPEF, a truncated view, a broken hand-off, a planted channel cell, missing channel straps).
- Vt mix: top RVT 82.4%, LVT 15.9%, SLVT 1.6% of 24,201 cells; tile RVT 78.9%, LVT 19.8%, SLVT 1.3% of
  22,099; the chip, top and twelve tiles, RVT 79.2% and SLVT 1.3% of 289,389.
- The hand-off views read back (``handoff-views``), with the slacks of sign-off at every corner in both
  modes; the scan shift simulation passed (tile chains of 640 and 641 flops, top chains of 4,291 to
  4,295); the floorplan checks passed on the placed and the final top.

The pessimism of the views over the 20 worst pins each way is in doc/integration.rst, "The views against
flat timing", from this run. The tiles' figures equal run 34's to within 0.1 ps; the top's moved by up to
1.2 ps with the ECO's changes near its ports.
