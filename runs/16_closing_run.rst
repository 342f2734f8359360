Run 24: the closing make signoff
================================

Run 24 is ``make signoff NUM_CORES=14`` from a clean clone of commit ``2c1c184``, under ``env -i`` with an
empty home, on the 15-core machine. The landing checks (``.ci/run``, 8 cores) shared the machine for
its first 14 minutes, during the tile's flow.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - tile, synthesis to GDS and views
     - 11:44 to 12:05
     - the same flow as runs 19 and 21
   * - top, synthesis to global route
     - 12:05 to 12:23
     - the global route's log equals run 21's line for line, apart from run times: no overflow, the
       flow's worst setup -74.6 ps and hold +2.6 ps at SS on its parasitics
   * - top, detailed route
     - 12:23 to 13:30 (66 min 48 s)
     - 1,956 bus runs on M7 columns; 10,945, 1,216, 991, 95, 52, 52, 7, 7, 3, 3, 3 and 0 violations
       after iterations 0 to 11, as in run 23
   * - top, ECO
     - 13:30 to 13:31, stopped
     - ``[ERROR GRT-0116] Global routing finished with congestion`` in ``global_route -end_incremental``,
       with 231 ECO nets to route
   * - top, ECO again at ``7a1aae9``
     - 13:40 to 14:40
     - see below
   * - top, final stage, hand-off and sign-off
     - from 14:40
     - see below

The ECO's incremental global route failed because the global router, which gives M7 over the tiles no
room, counts the load buses' routed M7 runs there as overflow. Commit ``7a1aae9`` lets that step finish
with congestion (``-allow_congestion``), since it routes only the nets that lost their wires and the
detailed route checks them. The same checkout was then taken to ``7a1aae9``, its route stage's stamp
written again (``make -n``, ``stamp build/hallstatt_iso/stamps/5_route: flow/hallstatt_iso/eco_route.tcl``),
the ECO and fill steps run alone (ORFS ``do-5_3_fillcell do-5_route do-5_route.sdc`` with the flow's
own arguments), and ``make signoff`` run again, which went on from the top's final stage. Run 24 is
therefore a clean checkout of ``2c1c184`` continued at ``7a1aae9`` from the ECO, and ``7a1aae9`` differs
from ``2c1c184`` in ``eco_route.tcl`` and in documents only.

The ECO
-------

.. code-block:: text

   [INFO FLW-9160] ECO: before
   worst slack max -68.74
   worst slack min -43.95
   [INFO FLW-9163] Port registers: 318, mean early arrival 311.7 ps, late by more than 26 ps: 93; clock buffers moved to SLVT: 8
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-9166] ECO cells new or resized: 119
   [INFO FLW-9167] ECO nets to route again: 231
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO DRT-0199]   Number of violations = 1557.    (then 1,232, 1,233, 7, 0)
   [INFO RSZ-0051] Resized 108 instances: 0 up, 0 up match, 0 down, 108 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -10.44
   worst slack min -13.47

The incremental route took 50 minutes, most of it in the first three iterations, where the
violations were M1 and M2 spacing at the moved cells. The setup misses left after the swaps are the
clock-gate enables of the two result buffers, from ``res0_ready`` and ``res1_ready``: the port's budget
counts from the registers' mean clock arrival, and the gates are clocked about 340 ps before it at SS.

Sign-off
--------

The continued ``make signoff`` started at 14:38, wrote the final stage, the GDS and the hand-off of
both levels, and ran the sign-off and the project's checks.

.. code-block:: text

   SIGNOFF PASS iso_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hallstatt_iso (not signed off): 25 passed; failed: slack, clocks, electrical; ...
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row hallstatt_iso:electrical:slew/*: remove the row
   FAIL  slack        fail setup/func/SS: -0.002547 ns (at least 0), res1_ready to u_result_fifo_1.g_entry[10].u_gate.u_cell/ENA; 6 of 9603 endpoints miss
                      fail hold/func/FF: -0.02685 ns (at least 0), res0_ready to u_result_fifo_0.occupancy[3]$_SDFF_PN0_/D; 34 of 9603 endpoints miss
   FAIL  clocks       fail port_skew/func/FF/clk_core: 0.098341 ns (at most 0.0446), u_result_fifo_1.credit_return$_SDFF_PN0_/CLK at 0.4125, mean 0.3141; 284 of 532 port registers over
                      fail slew/func/TT: 96.498 ps (at most 60), u_sideband_1.out_valid$_SDFF_PN0_/CLK; 26 of 3613 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 24
   * - top data slew at SS
     - 455 ps, 90 pins over 320 ps
     - 311 ps, none over
   * - top setup, func, SS
     - +9.5 ps
     - -2.5 ps, 6 endpoints
   * - top hold, func, FF
     - +6.9 ps
     - -26.9 ps, 34 endpoints
   * - top port skew at FF
     - 32.6 ps
     - 98.3 ps
   * - top clock slew at TT
     - 89.3 ps, 13 pins
     - 96.5 ps, 26 pins
   * - flat setup at SS
     - -123.8 ps, 70 endpoints
     - -13.1 ps, 17 endpoints
   * - flat hold at FF
     - +6.9 ps
     - -39.5 ps, 95 endpoints
   * - flat insertion and skew, SS
     - 493 to 575 ps, 81.7 ps
     - 502 to 597 ps, 95.3 ps
   * - flat insertion and skew, FF
     - 291 to 342 ps, 51.4 ps
     - 285 to 413 ps, 127.7 ps
   * - Vt mix of the top
     - RVT 84.7%, SLVT 0.8%
     - RVT 87.6%, SLVT 1.4%
   * - top routing violations
     - 0 (after a full reroute in the ECO)
     - 0 (incremental ECO route)

The repeaters closed the top's electrical check, and the flat setup miss fell to the candidate and
load inputs of two tiles (-13.1 ps at ``u_tile_8``'s ``candidate_phi[3]``, -10.2 ps at ``u_tile_0``'s
column selects) and the result buffer's clock-gate enables. The misses that remain, and the new ones,
come from the top's clock: the result buffers' registers arrive 63 to 98 ps after the registers' mean
(the port budgets' reference), so the zero hold budget at ``res0_ready`` and ``res1_ready`` fails at FF,
and the same registers set the flat insertion (597.4 ps at SS) and the flat skew at FF (127.7 ps). The
tree was not traced further in this run. The tile's views against flat timing (``scripts/model_vs_flat.sh``)
read 12.5 to 85.3 ps optimistic into the tiles at SS, mostly the pin slew (about -55 ps at the worst
paths) and the derates (about -23 ps), as record 10 found.

The project's checks in the same ``make signoff``: 14 passed and 5 failed (``top-signoff``,
``flat-timing``, ``clock-insertion``, ``vt-insertion`` and ``top-floorplan-final``). The last found three
hold buffers (``HB4xp67``) in the column channel between ``u_tile_11`` and ``u_tile_10``:

.. code-block:: text

   FAIL logic cell hold15006 (HB4xp67_ASAP7_75t_R) lies in the channel between u_tile_11 and u_tile_10
   check_floorplan hallstatt_iso: FAIL (3 failures)

The hand-off check read every view of both levels and passed, with the slacks of sign-off; the
scan shift passed through 4 chains of 640 to 641 flops in the tile and 8 of 4,291 to 4,295 at the top.
The continued ``make signoff`` took 50 min (14:38 to 15:28).

From the Vt mix and insertion report of the same run (``scripts/vt_insertion_report.sh``):

.. code-block:: text

   level                           cells           SLVT            LVT            RVT  verdict
   iso_tile                        22099     288   1.3%    4369  19.8%   17442  78.9%  pass
   hallstatt_iso, own cells        24533     337   1.4%    2715  11.1%   21481  87.6%  pass
   chip (top and 12 tiles)        289721    3793   1.3%   55143  19.0%  230785  79.7%  pass

   mode   corner flops                            count     min    mean     max    skew  verdict
   func   SS     chip, hallstatt_iso's flops       3613   502.1   534.0   597.4    95.3  FAIL
   func   SS     chip, the tiles' flops           30732   509.0   532.9   565.5    56.5  pass
   func   FF     chip, hallstatt_iso's flops       3613   287.8   314.1   412.5   124.7  FAIL
   func   FF     chip, the tiles' flops           30732   284.8   300.2   320.8    36.0  pass

The report's header reads "1 tracked files changed" for the checkout: sign-off's ``--record`` had
written ``runs/signoff.csv`` in it, whose rows are now committed.
