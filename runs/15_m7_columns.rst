Run 23: one M7 column for each load-bus run
===========================================

Run 23 is a trial of the top's detailed route alone (ORFS ``do-5_2_route``, 14 threads, nothing else on
the machine), from run 21's global route (``5_1_grt.odb``, checksum equal to run 21's), with the bus
guides of commit ``2c1c184``. It asks why run 21's route stopped falling at about 170 violations.

What the router left
--------------------

Run 21's router wrote its markers after iterations 5 and 10 (``5_route_drc.rpt-10.rpt``, 173
violations). Sorted by layer and by what they join, the larger classes were:

.. list-table::
   :header-rows: 1

   * - markers
     - layer
     - between
     - where
   * - 28 shorts, 8 shorts
     - M7
     - two bus runs; two other load nets
     - along the whole height of a tile, for example ``repeater_spine_10554_net`` and ``_10555_net`` on
       one track from y 86.3 to 155.1 um, the extent of ``u_tile_2``
   * - 23 + 12 spacing, 12 shorts
     - M7
     - a bus run and a VDD or VSS strap
     - along a whole tile, 32 nm from the strap where the wide-metal rule wants 72 nm
   * - 18 shorts, 4 spacing
     - M6
     - a bus net and a tile (and the tile's M6 supply)
     - inside the tile's outline, where the router tried to step a run sideways through the tile's
       obstruction
   * - 45 of several kinds
     - M3, V3, M4
     - candidate port nets and VDD
     - at the west edge, x 0.44 to 0.54 um, where the spine's M2-to-M5 via stacks put M3 and M4 pads
       next to the M4 port pins

Cause
-----

Over a tile the top has M7 alone: the tiles route to M6, and their abstract covers M1 to M6 whole.
A run there can't step sideways, so each of the router's regions over a tile enters and leaves a run on
the track that track assignment gave it, and a run left on a shared track, or on the track beside a
strap, is never parted. The guides of commit ``bda4a8f`` gave each run a corridor three gcells wide
(1.71 um) round its pin's column, shared by about five runs. The corridors had tracks enough (about 20
free ones for five runs), but track assignment left runs on shared tracks and beside the straps, as the
markers show; how it chose was not traced. A strap and its 72 nm spacing block 0.69 um, more than a
0.57 um gcell, so a gcell column that holds a strap has no free track at all.

Fix
---

``flow/hallstatt_iso/bus_route.tcl`` now counts, for every gcell column, the M7 tracks that keep the
wide-metal spacing from the straps (read from the layer's rule and the straps' own boxes), and takes
half of them as the column's room. Tile by tile, in the order of their pins, each run gets the pin's
gcell column if it has room, else the nearest one that has, never west of the run before it, so that
no two runs over a tile need to cross. Its M7 guide is that one column. A run beside its pin's column
steps over on M6 at the tile's edge, in the edge gcell and the one beyond it; at its driver and its
repeater it gets the via stack in their gcell and an M4 and M6 run in their row to the column. The flow
logged:

.. code-block:: text

   [INFO FLW-9212] Load bus parts guided straight down one M7 column each: 1956 (191 beside their
   pin's column for room); left to the global route: 12

Of 407 gcell columns, 32 have room for fewer than two runs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - detailed route of run 21's global route
     - run 21 (three-gcell corridors)
     - run 23 (one column each)
   * - violations after iteration 0
     - 53,784 (M6 20,679, V6 4,446, M7 14,838 of them)
     - 10,945 (M6 813, V6 291, M7 276)
   * - after iterations 1 to 5
     - 1,731, 1,290, 281, 215, 196
     - 1,216, 991, 95, 52, 52
   * - after iteration 11
     - 172 (stopped)
     - 0 (iterations 6 to 11: 7, 7, 3, 3, 3, 0)
   * - M7 markers after iteration 1
     - 191
     - 0
   * - detailed route time
     - 89 min to iteration 11, unfinished
     - 75 min 34 s to the end
   * - wire on M7, total
     - 117,201 um, 370,105 um (iteration 11)
     - 112,798 um, 365,334 um

All 52 markers after iteration 5 of run 23 were the west-edge class (25 end-of-line keep-out, 13
spacing and 5 shorts on M4, 3 cut spacing on V3, and a few on M3); the router cleared them by
iteration 11. The via stacks beside the port pins stay, since the router cleared them in this run; a
strap keep-out at the spine's side edges was written and tried on the floorplan script alone, then
taken back unrun, so that the closing run repeats this route.

Run 23 ended at ``5_2_route.odb``; its timing was not read. The closing run (record 16) repeats the
same global route and detailed route from a clean checkout.
