Run 40: release 1.2's base, the first build with spares
=======================================================

Run 40 is the first build of release 1.2's base: both levels with their spare clusters, the top's
global route timed on the outer tiles' planned clock route (finding R1), and the result FIFO's slow
clock gates on a buffer of their own (finding R2). It ran as ``make tile-final tile-abstract`` and
then ``make top-final``, 8 threads, in the main checkout, with the lock beside it. The tile was built
twice: its first pass named each tie net after its tie cell, which a netlist reader refuses and SPEF
cannot tell apart (STA-1652 on ``spare_grid_00_tie_1``), so the nets were renamed ``*_low_*`` and the
tile's placement and later stages were run again. The top's first detailed route stopped at once
(``FLW-9131`` on ``u_tile_0_clock``, fixed in ``5007fbc``) and was started again.

The tile
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run 40
     - release 1.1 (run 39)
   * - spare clusters, cells with ties
     - 12, 228 (192 spare cells, 36 ties)
     - none
   * - worst distance of a logic cell to a cluster, placed
     - 15.8 um
     -
   * - utilization, placed
     - 57.2%
     - 57%
   * - scan chains
     - 644, 643, 643, 643
     - 640 to 641
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
   * - setup at SS, hold at FF
     - +5.4 ps, +8.9 ps
     - +14.9 ps, +5.5 ps

The tile gives away 9.5 ps of setup at SS. The worst path is the same kind as in release 1.1, an input
port into a load register of the tower store (``load_data[27]`` into ``beat[27]``, 0.58 ns of input
budget and six hold buffers). The loss is at the capturing clock: the tree builder balanced the free
registers' branch against the gated columns with five delay buffers ahead of ``clkbuf_regs_0`` where
release 1.1 had six, so the load registers are clocked 22 ps earlier.

.. code-block:: text

   SIGNOFF PASS iso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run 40
     - release 1.1 (run 39)
   * - spares
     - 14 clusters, 266 cells with their ties; every placed cell within 21.8 um of a cluster (trial on
       release 1.1's placement), the configuration registers with two within 19.5 um
     - none
   * - timing-driven placement
     - +11.94% area
     - +3.91%
   * - hold buffers after the tree
     - 3,363 (margin 18 ps)
     - 1,572 (margin 10 ps)
   * - global route
     - outer tiles' clock nets on their planned route (6); 1,193 buffers on 1,030 nets, 269 hold
       buffers; setup -0.6 ps and hold +18.0 ps on the global route's parasitics
     - 1,233 buffers on 1,046 nets, 348 hold buffers; setup -14.6 ps, hold +4.2 ps
   * - detailed route
     - 19,171 violations after the first iteration, 12 left after the last (64), 2 h 15 min
     - 13,173 after the first, 0 at the end, 64 min
   * - routed extraction before the ECO
     - setup -70.1 ps (TNS -1,909 ps), hold -2.9 ps
     - setup -108.5 ps, hold -2.9 ps
   * - ECO on the routed database, physical part
     - 80 cells new or resized, 160 nets routed again; the incremental route kept 10 of the detailed
       route's violations, and the stage stopped (``FLW-9180``), so the top has no final database
     - 1,306 cells, 2,605 nets, 0 markers

Finding R1 is mended only in part. The gap between the global route's estimate and the routed
extraction fell from 94 ps to 69.5 ps, against the 25 ps asked for, and the physical ECO changed 80
cells instead of 1,306. The hold margin of 18 ps also holds at the tree stage, where it added 1,791
hold buffers more than release 1.1's margin did, and the detailed route then needed twice as long and
left 12 violations (metal spacing on M2 and M6 along the edges of ``u_tile_4`` and ``u_tile_8``, and
four shorts of ``cand1_data`` pins with VDD on M4 at the west edge). Whether the extra buffers, or the
timing-driven placement's larger growth (+11.94% against +3.91%), caused that was not traced. 

The rest of the estimate's gap is on the load buses. On the routed extraction before the ECO the 12
worst setup endpoints are 10 tiles' ``load_data`` pins in the southern row (``u_tile_3``, ``u_tile_7``,
``u_tile_11``, -49.0 to -70.1 ps) and two ``u_gather`` count registers. The worst path leaves
``u_tower_input.g_band[1].data[23]`` with 193 ps of slew into 20.8 fF, and its inverter drives 22.0
fF at 186 ps, before the north, spine and south repeaters:

.. code-block:: text

     Cap    Slew   Delay    Time   Description
   20.78  193.07  146.77  693.70 ^ u_tower_input.g_band[1].data[23]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
   21.96  185.80  112.90  806.60 v _14429_/Y (INVx2_ASAP7_75t_R)
    3.19   22.95   87.15  893.75 v wire3333/Y (BUFx3_ASAP7_75t_L)
   18.85   63.88   38.49  932.24 v repeater_north_10206/Y (BUFx4f_ASAP7_75t_R)
    5.90   28.19   94.93 1027.17 v wire12117/Y (BUFx3_ASAP7_75t_L)
    5.22   22.08   41.31 1068.48 v repeater_spine_10206/Y (BUFx4f_ASAP7_75t_R)
   19.69   14.13   36.60 1105.09 v load_slew11711/Y (BUFx16f_ASAP7_75t_R)
    1.85   16.83   93.45 1198.54 v repeater_south_10206/Y (BUFx4f_ASAP7_75t_R)
                         -70.05   slack (VIOLATED)

``bus_route.tcl`` sends the buses' parts up to their M7 columns over the tiles for the detailed route
only, and on release 1.1's database those parts were routed 28.5 mm long against 9.3 mm in the global
route's guides. The estimate therefore sees about a third of their load, and repair sizes the strip's
drivers for it. The fix that follows from this is the one made for the tile clocks: the global route
of the load buses' parts replaced by their planned M7 route before the stage's repair. It was not made
in this run.

The metal-only ECO, as a trial on the routed top
------------------------------------------------

With no final top, ``eco/metal_eco.tcl`` was tried on run 40's routed top before the fill stage's ECO
(``5_2_route_named.odb``, its extraction and constraints), with the plan that ``make eco-plan`` wrote
from run 40's base netlist and the patched RTL (16 changed bits of 3,613 registers). The trial is not
the release's ECO: that starts from the closed base's final database.

.. code-block:: text

   Metal-only ECO: 16 register bits changed, 1 reset gate pairs exchanged, 50 nets to route again
   u_config.alpha[4]            exchanged  _15913_                  with u_config.alpha[5]         2.7 um  base slack   530.3 ps
   u_config.alpha[5]            exchanged  _15914_                  with u_config.alpha[4]         3.6 um  base slack   437.7 ps
   u_config.pending_outer_r2[1] set   on spare_config_0_or2_0                2.4 um  base slack   381.5 ps
   u_config.pending_outer_r2[0] clear on spare_config_0_and2_0               2.2 um  base slack   384.2 ps
   u_config.pending_rho[1]      set   on spare_config_0_ao22_0               2.6 um  base slack   408.3 ps
   u_config.pending_rho[2]      set   on spare_config_0_inv_0 spare_config_0_nand2_1    3.4 um  base slack   408.4 ps
   u_config.outer_r2[0]         clear on spare_config_0_inv_1 spare_config_0_nor2_1    1.7 um  base slack   411.8 ps
   u_config.pending_alpha[4]    set   on spare_spine_0_or2_0                11.1 um  base slack   412.3 ps
   u_config.pending_alpha[1]    set   on spare_spine_0_ao22_0               10.9 um  base slack   414.4 ps
   u_config.pending_alpha[3]    set   on spare_spine_0_inv_1 spare_spine_0_nand2_1   11.1 um  base slack   415.5 ps
   u_config.pending_alpha[5]    clear on spare_spine_0_and2_0               10.6 um  base slack   470.9 ps
   u_config.rho[2]              set   on spare_config_1_or2_0                0.5 um  base slack   508.2 ps
   u_config.rho[1]              set   on spare_config_1_ao22_0               0.7 um  base slack   511.0 ps
   u_config.alpha[3]            set   on spare_spine_0_inv_0 spare_spine_0_nand2_0   17.2 um  base slack   537.2 ps
   u_config.alpha[1]            set   on spare_spine_1_or2_0                22.9 um  base slack   538.0 ps
   u_config.outer_r2[1]         set   on spare_spine_1_ao22_0               26.8 um  base slack   552.8 ps
   Spare gates left: and2:12, ao22:10, aoi21:14, buf:14, inv:24, nand2:39, nor2:41, oai21:14, or2:10, xor2:14

Only ``alpha`` bits 5 and 4 of the active set had separate reset gates to exchange. In this netlist the
D input of ``outer_r2`` bit 0 or 1 is not a two-input gate of its data and the reset alone, so both
bits took spares, and the change used 14 bits' worth of spare functions (18 gates) against the 12 that
the plan counted. The two configuration clusters served 7 bits, and the rest went to the spine's first
two clusters, up to 26.8 um away. The base's slack on these paths is 380 to 550 ps at SS, so distance
did not bind. The trial's first attempt stopped at the detailed route's deprecated layer options
(``DRT-0509``), and the script now sets the routing layers with ``set_routing_layers``.

Its second attempt routed the 50 touched nets again (the router's first iteration found 183
violations over the design) and ended after its last iteration with 10 markers, so the script stopped
(``FLW-9406``) and wrote no database. Every one of the 10 is on a net of the base along the edges of
``u_tile_4`` and ``u_tile_8`` (``net3359``, ``net4493``, ``net3824``, ``load_data[179]``,
``load_data[363]``, ``load_data[375]``), the same nets as the fill stage's ECO left, and none is on a
net that the change touched. The ECO's own nets therefore routed clean on this database; a base with
no violation is needed to see the whole script through.

After run 40: the load buses planned in the estimate
----------------------------------------------------

``53b8ac5`` gives the load buses' parts their planned M7 column route in the global route stage, as
the outer tiles' clock nets have theirs, with the column choice that ``bus_route.tcl`` uses for the
detailed route's guides (now shared in ``bus_columns.tcl``). It was tried on the global route stage
alone, from a copy of run 40's ``4_cts.odb`` at 4 threads; nothing was routed with it.

.. list-table::
   :header-rows: 1

   * - global route stage
     - run 40
     - with ``53b8ac5``
   * - electrical repair
     - 1,193 buffers on 1,030 nets
     - 367 buffers on 209 nets
   * - timing repair
     - 7 buffers, 128 resized
     - 5 buffers, 96 resized
   * - hold buffers
     - 269
     - 268
   * - setup, hold at the stage's end
     - -0.57 ps, +17.96 ps
     - -0.80 ps, +17.93 ps
   * - run 40's 10 worst routed tile load pins, at global route
     - +2.9 to +24.1 ps
     - +40.7 ps or more

On run 40's own global route, read against its routed extraction without repair, the replacement
closes none of the gap (the worst 200 endpoints 29.1 ps optimistic on average before, 31.3 ps after).
The planned parts themselves now read close to their routed capacitance (4,531 fF planned, 4,351 fF
extracted, 5,109 fF on the global route). The optimism lies in the halves of parts that repair split
off without a tile pin, which keep their global route in the column channels and were routed 19% above
their estimate (46.3 pF against 38.9 pF over the nets above 8 fF). Whether the change closes R1 is
therefore open until a routed run.
