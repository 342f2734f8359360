Run 42: release 1.2's base closed, the routed ECO's port-clock pass on both corners
=====================================================================================

Run 42 is the fill stage's ECO of run 41 again, on run 41's detailed route, with the port-clock pass
mended (``64f49b3``), then the final report and the GDS. The tile is run 40's. Floorplan, placement,
tree, global and detailed route are run 41's: their stamps matched once ``PORT_HOLD_MARGIN`` was
withdrawn, so the flow of ``64f49b3`` builds this base from its synthesis on, and only the route
stage's last step (``do-5_3_fillcell``, which runs ``eco.tcl``) and the final stage ran here, 8
threads, in the main checkout.

Why run 41 failed on port skew
------------------------------

Run 41's sign-off failed on port skew at SS (86.2 ps against at most 44.6 ps). Read on run 41's routed
database and its extraction before the ECO, in sessions of one corner each over the flow's 523 port
registers (largest distance from the mean clock arrival):

.. list-table::
   :header-rows: 1

   * - clock buffers in SLVT
     - FF, late arrivals
     - SS, late arrivals
   * - none (before the ECO)
     - 35.4 ps
     - 32.6 ps
   * - run 41's 36 (``FLW-9171``)
     - 14.1 ps
     - 83.3 ps
   * - run 42's 7
     - 24.3 ps
     - 26.1 ps

Before the ECO both corners were within sign-off's 44.6 ps, and only the 28 strip registers more than
26 ps late stood over the flow's goal. The pass judged the fast corner's early arrivals alone and moved
every buffer whose port registers below it all came more than 13 ps late, the strip's root, its trunk
buffers and the ``delaybuf`` chain among them. An SLVT buffer gains about 2.4 times as much at SS as at
FF, so the 36 moves took the whole strip 83 ps early at SS.

The pass now (``flow/hallstatt_iso/eco_port_clock.tcl``) reads both views in the ECO's two-corner
session, early at FF and late at SS, and tries the buffers above registers beyond the goal one at a time,
those with the fewest port registers below first. A move stays only if the summed excess over the goal
falls and no register in either view ends further from its mean than before or than the goal. In run 42
it kept 7 of the candidates in 4 s:

.. code-block:: text

   [INFO FLW-9219] Port registers: 523; from the mean, early at FF up to 35.4 ps, late at SS up to 32.6 ps;
                   beyond 26 ps: 313.1 ps in all
   [INFO FLW-9171] Clock buffer clkbuf_0_clk_core_strip_leaf_0 to BUFx16f_ASAP7_75t_SL (26 port registers
                   below it): beyond the goal 229.9 to 168.1 ps, largest offset 34.6 to 32.1 ps
   [INFO FLW-9171] Clock buffer delaybuf_2_clk_core to BUFx16f_ASAP7_75t_SL (85 port registers below it):
                   beyond the goal 29.5 to 0.1 ps, largest offset 28.1 to 26.1 ps
   [INFO FLW-9163] Port registers: 523; from the mean, early at FF up to 26.0 ps, late at SS up to 26.1 ps;
                   beyond 26 ps: 0.1 ps in all; clock buffers moved to SLVT: 7

The ECO and the final top
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 42
     - run 41
   * - routed extraction before the ECO: setup at SS, hold at FF
     - -69.31 ps, -9.64 ps
     - the same database
   * - clock buffers moved to SLVT
     - 7
     - 36
   * - cells new or resized by the hold repair, nets routed again
     - 223, 444
     - 205, 404
   * - incremental route, markers after each iteration
     - 340, 19, 13, 0
     - 71, 13, 8, 0
   * - after the physical part: setup, hold
     - -52.19 ps, +14.87 ps
     - -101.4 ps, +14.95 ps
   * - threshold-voltage swaps
     - 83
     - 131
   * - the flow's end: setup at SS, hold at FF
     - +9.21 ps, +8.24 ps
     - +9.22 ps, +4.81 ps

The stage took 20 min 36 s (09:05 to 09:26 UTC), the final report and the GDS merge 2 min 30 s.

Sign-off
--------

The top's sign-off (``signoff run signoff/hallstatt_iso.toml -j 7``, its folder beside the tile's, where
the ``levels`` check finds the tile's own run) passed every check, and the tile's sign-off on
``64f49b3`` (run 40's tile, ``-j 4``) passed too:

.. code-block:: text

   SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hallstatt_iso: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  mutants      2 of 2 items passed, 1122 s

``signoff run --release`` on each level, each in a folder of its own beside the other, passed too:
``SIGNOFF PASS iso_tile: 28 passed`` and ``SIGNOFF PASS hallstatt_iso: 30 passed``.

Two earlier runs of the top's sign-off on the same database failed. The first (37 min) passed every
check but ``record``: the cell area (3,450 against 3,562.5 um2) and the wire length (385,620 against
411,430 um) moved more than 2% from release 1.1's figures in ``runs/signoff.csv``, and were renewed with
``--only placement`` and ``--only size,routing`` and ``--record``. The second wrote to a folder of its
own, where ``levels`` found no run of the tile (``no run of its own has judged this GDS``) and the
tiles' power went uncounted (8.81 mW against 25.67 mW), so it failed those two.

The top's sign-off figures against release 1.1's (run 39):

.. list-table::
   :header-rows: 1

   * - figure
     - run 42 (base)
     - release 1.1
   * - setup at SS, TT, FF (``func``)
     - +10.5, +127.2, +186.8 ps
     - +10.7, +126.8, +186.1 ps
   * - hold at SS, TT, FF (``func`` and ``shift``)
     - +26.4, +14.9, +7.4 ps
     - +32.5, +19.7, +10.2 ps
   * - port skew from the registers' mean, SS, TT, FF (at most 44.6 ps)
     - 30.3, 38.1, 43.5 ps
     - 23.7, 16.1, 20.1 ps
   * - clock slew at TT (at most 60 ps)
     - 28.7 ps
     - 29.3 ps
   * - static IR drop, VDD and VSS (at most 2%)
     - 0.55%, 0.88%
     - 0.54%, 0.87%
   * - power, workload at TT
     - 25.81 mW
     - 25.67 mW
   * - cell area, cells (buffers and ties aside)
     - 3,450 um2, 11,157
     - 3,562.5 um2, 11,157
   * - Vt mix (``scripts/vt_mix.py``), top and tile
     - RVT 84.0%, SLVT 1.3%; tile RVT 79.1%, SLVT 1.5%
     - RVT 82.4%, SLVT 1.6%; tile RVT 78.9%, SLVT 1.3%

The tile's own sign-off reads setup +5.4 ps and hold +8.9 ps (run 40; release 1.1: +14.9 and +5.5 ps).
Against release 1.1 the top gives away 0.2 ps of setup and 2.8 ps of hold at FF, both within the flow's
reading (the routed ECO repairs hold to 16 ps and setup to 12 ps on its own extraction, which read
+8.24 ps of hold here), and the tile 9.5 ps of setup, at its load registers' capturing clock, which the tree builder balanced
with one delay buffer fewer than in release 1.1 (record 25).

Port skew is 43.5 ps at FF, 1.1 ps under the limit, on the strip's ``u_tower_input.g_band[0].data[2]``
(338.2 ps against a mean of 294.7 ps). The flow read the strip's registers at most 26.0 ps from the mean
at FF. The two means differ: sign-off's is the mean over all 3,627 registers of the top (507.3 ps at SS
and 294.7 ps at FF, the top's mean in ``scripts/flat_timing.sh``'s insertion table to the 0.1 ps), the
pass's the mean over the 523 port registers alone (321.1 ps at FF, late arrivals, on the extraction
before the ECO). The pass therefore holds the strip near the wrong reference; a next base would
measure from the mean over all registers, as sign-off does.

Finding R1: where the estimate loses the gather path
----------------------------------------------------

The worst routed endpoint before the ECO, ``u_gather.g_lane[1].count[5]``, from the north strip's
``u_gather.g_gather[4].stored_count[1]``, read +4.64 ps at SS on the global route's parasitics (run 41's
``5_1_grt.odb`` with its planned segments) and -69.31 ps on the routed extraction before the ECO. Path by
path, in sessions of the SS corner alone:

.. list-table::
   :header-rows: 1

   * - part
     - global route
     - routed
     - slack lost
   * - launch clock at the strip register
     - 597.98 ps
     - 580.62 ps
     - -17.4 ps (a gain)
   * - data path
     - 752.74 ps
     - 789.10 ps
     - 36.4 ps
   * - capture clock at the spine register
     - 1,397.35 ps
     - 1,345.90 ps
     - 51.5 ps
   * - clock reconvergence pessimism
     - 20.19 ps
     - 16.63 ps
     - 3.6 ps

The two clocks share the trunk up to ``clkbuf_0_clk_core_trunk``, which reads 24 to 28 ps faster
routed on both. Past it, the strip's branch (``clknet_1_1__leaf_clk_core_trunk``, 150.6 um on M7 and 34.3 um on
M6, as its global route has it) reads 28 ps slower routed: 41.8 fF extracted, 25.5 fF of it coupling,
against 28 fF from the layer values, so the slew at ``wire4643/A`` is 195 ps instead of 111 ps. The spine's
branch to the gather lanes reads 27 ps faster routed: its long M4 runs (``delaynet_22_clk_core``,
114.8 um) extract 16.2 fF against about 24 fF from the layer value, the clock nets' double spacing
keeping neighbours off. On the data path the two long strip-to-spine nets (``net11333``, 76 um on M3;
``net4342``, 74 um on M5 and 31 um on M6) extract 19.7 and 31.3 fF against 15.0 and 24.5 fF.

Each of these nets follows its global route layer by layer, within 10% in length
(``net11333``: guides 21.7 um on M2 and 76.9 um on M3, wires 17.9 and 76.2 um), and the extracted
resistance is within 10% of the layer values. Neither detours nor layers are the cause, nor the
detailed route's move of the tree's long M4 and M5 runs to M6 and M7 (``tile_clock_route.tcl``): with
those runs moved in the estimate too, the path read +4.27 ps instead of +4.64 ps. The gap is the
capacitance per um that a single value per layer gives to a net whatever its neighbours: too little for
long runs beside the load buses' M7 columns and in the strip-to-spine corridor, too much for a clock
net with double spacing. R1 stays open at 70.0 ps and 223 cells; a next attempt would give the
estimate the clock nets' spacing and the corridor's coupling, or cut the strip's long M7 branch with a
repeater so that its slew does not hang on it. Neither was built here.

Finding R2
----------

The routed database before the ECO is run 41's, so R2's figures are run 41's (record 26): over the
1,084 scan inputs of the two result FIFOs, at FF in ``shift``, the capturing clock comes at most 19.1 ps
after the launching one, the worst hold slack is +15.3 ps, and 892 of them are driven by a hold buffer.
