Run 28: why the physical ECO's route did not converge, and the ECO again
========================================================================

Run 26's physical ECO failed twice over (record 18): its incremental detailed route read 1,745 and
1,277 violations in its first two iterations and then stopped on DRT-1231, and the fallback's full
reroute ended with 1,259 markers, nearly all metal spacing between clock nets and the rails on M1 and
M2. Both were left untraced, and ``ECO_PHYSICAL`` went to 0 for release 1.0.

Routing the routed top again, unchanged
---------------------------------------

Run 27's routed top (``5_2_route.odb``, 0 violations at the end of its detailed route stage) was read
into a new OpenROAD session and routed again with no change at all (``read_db``, then
``detailed_route`` with the stage's arguments; scratch scripts, not kept in the project):

.. list-table::
   :header-rows: 1

   * - session
     - threads
     - violations after iteration 0
     - kinds
   * - as read
     - 12
     - 1,231 (iteration 1 still read 1,231 at 70%, stopped there)
     - metal spacing, M1 654 and M2 577
   * - the non-default rules taken off all 379 nets that carry one, then routed
     - 7
     - 0 (the route ended after iteration 0, 12 min)
     -

The 379 nets are the clock tree stage's nets with its non-default rule (``CTS_NDR_*``, double spacing).
The router that drew them ended with 0 violations; a router in a later session holds the wires it
reads back to the rule down to the cells' pins, and finds the clock wires at the pins too close to
the rails. That is the count and the layers of run 26's fallback (654 on M1, 593 on M2), and the
class of its incremental route's first iterations. The incremental route had been chasing markers
that no reroute removes. Sign-off's routing check holds such nets to the LEF's spacing ("nets with a
non-default rule were held to the LEF's spacing, not to that rule's") and its DRC passes on the same
layout.

The change (commit ``e81cee9``)
-------------------------------

``eco_route.tcl``, which only ``ECO_PHYSICAL`` 1 runs:

- takes the non-default rules off every net before the incremental route
  (``FLW-9175``). The clock nets keep their wires, and the ECO routes no clock net;
- on DRT-1231, reads the pin from the route's log (kept as a string as well as printed), takes up
  the wires of that pin's net alone and routes again, at most four times, in place of run 26's
  reroute of the whole top;
- fails the stage if the route's report lists any marker (``FLW-9180``). The count was tried on run
  26's failed ECO report (1,259), on the clean report above (0), and on a missing report (error
  ``FLW-9179``).

``ECO_PHYSICAL`` stays 0 in ``config.mk``: release 1.0 is built without the physical ECO, and the
default changes only after a clean ``make signoff`` with it.

The physical ECO on run 27's routed top
---------------------------------------

Run 28 copied run 27's build into a clean clone of ``e81cee9``, ran the top's ECO stage with
``ECO_PHYSICAL=1`` (ORFS ``do-5_3_fillcell do-5_route do-5_route.sdc``, 14 threads), and then
``make signoff NUM_CORES=14 ECO_PHYSICAL=1``.

The ECO stage ran from 01:11 to 01:24 UTC (the ECO's own script 754 s). Its log:

.. code-block:: text

   [INFO FLW-9160] ECO: before
   worst slack max -22.44
   worst slack min -5.40
   [INFO FLW-9163] Port registers: 524, mean early arrival 259.1 ps, late by more than 26 ps: 0; clock buffers moved to SLVT: 0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-9166] ECO cells new or resized: 261
   [INFO FLW-9167] ECO nets to route again: 522
   [INFO FLW-9175] ECO: non-default rules taken off 379 nets ahead of the incremental route
   [INFO DRT-0199]   Number of violations = 513.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-9181] ECO: the incremental route left no marker
   [INFO FLW-9148] Threshold-voltage swaps made on the routed database: 3

The incremental route took 10 min in four iterations, with no DRT-1231, against run 26's 97 min and
1,259 markers. The flow's hold figure stayed at -5.4 ps (it counts the strip registers' extra
25 ps of hold margin, which sign-off does not): the repair could not lift its worst endpoint
(``u_tower_input.g_band[0].data[1]``'s scan input) within that margin, and added its buffers
elsewhere. ``make signoff`` then ran from 01:24 to 02:18 (3,227 s) and ended ``signoff: 21 passed,
0 failed``:

.. list-table::
   :header-rows: 1

   * - ``hallstatt_iso``
     - run 27 (release 1.0, no physical ECO)
     - run 28 (physical ECO)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup, ``func``, SS / TT / FF
     - +6.2 / +131.5 / +194.9 ps
     - +5.9 / +131.5 / +195.4 ps
   * - hold, ``func``, SS / TT / FF
     - +19.9 / +11.8 / +4.9 ps
     - +27.2 / +16.5 / +5.9 ps
   * - port skew, SS / TT / FF
     - 24.2 / 31.1 / 36.0 ps
     - 24.4 / 31.3 / 36.2 ps
   * - clock slew at TT; data slew at SS
     - 31.3 ps; 314 ps
     - 31.3 ps; 314 ps
   * - flat setup at SS / hold at FF
     - +5.3 / +4.6 ps
     - +5.4 / +5.9 ps
   * - flat insertion at SS; skew at SS and FF
     - 529.9 ps; 66.3 and 55.5 ps
     - 530.1 ps; 66.1 and 55.7 ps
   * - own functional cells; Vt mix
     - 20,757; RVT 86.6%, LVT 12.8%, SLVT 0.5%
     - 21,018; RVT 86.8%, LVT 12.7%, SLVT 0.5%
   * - IR drop VDD / VSS; power at TT
     - 0.60% / 0.82%; 24.93 mW
     - 0.60% / 0.82%; 24.94 mW
   * - routing, DRC
     - 0 violations, clean
     - 0 violations, clean
   * - final floorplan check
     - passed
     - passed (the ECO's 256 hold buffers, HB4xp67, count with the buffers in the channels)

The ECO's hold buffers are HB4xp67, 256 of them in the final netlist. The ECO runs in the fill stage's
session, which does not apply the flow's ``DONT_USE_CELLS``; the other stages bar the library's
fractional-drive cells (``*xp*``), this one among them. Sign-off's DRC, LVS and routing checks pass on
them, but whether the ECO should keep to the flow's list was not settled, and the ECO was not run with it.

The tile is run 27's. The physical ECO now routes incrementally on this database and gives the top
1.0 ps more hold at FF in sign-off and 1.3 ps more flat, for 0.3 ps of setup at SS in sign-off. It is
still off by default: run 28 was a continuation of run 27's routed database, not a ``make signoff``
from a clean checkout with it on, and release 1.0 does not include it.
