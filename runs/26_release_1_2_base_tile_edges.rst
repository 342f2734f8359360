Run 41: release 1.2's base, the top with the tile edge strips closed
====================================================================

Run 41 builds the top of release 1.2's base again, from the floorplan on, with two changes against
run 40: the load buses' planned M7 route in the global route's estimate (``53b8ac5``, tried at global
route only after run 40) and each tile's edge strips closed to the top's wires
(``flow/hallstatt_iso/tile_edges.tcl``). The tile is run 40's, signed off there. It ran as ``make
top-final``, 8 threads, in the main checkout, with synthesis kept from run 40 (its stamp unchanged).

Why the strips
--------------

Each of run 40's 12 detailed-route markers lay inside a tile's outline: 0.26 um inside the west edge of
``u_tile_4`` on M2, inside the west edge of ``u_tile_8`` on M6, inside the east edges of ``u_tile_8``
(M2) and ``u_tile_6`` (M6, a short). The tile's abstract covers M1 to M6 with one obstruction each,
which stops 0.277 um short of the outline at the west and east edges and 0.985 um at the north edge, so
the routers took those strips for free tracks, and a wire there had no room for its spacing to the
obstruction. The detailed route spent its iterations 5 to 64 (about 55 of its 135 minutes) on them.

.. code-block:: text

   violation type: Metal Spacing
        srcs: inst:u_tile_4 net:net3359
        bbox = (85.7030, 272.4210) - (85.7170, 272.4390) on Layer M2      (u_tile_4 from x 85.440)

The floorplan stage now puts obstructions of the top over those strips on M1 to M6 (216 of them).

The first attempt
-----------------

The first attempt's detailed route reported 90 markers after its fifth iteration, 39 of them against the
new strips. 24 of those were the outermost signal pins of each tile on M5, which stand 11 nm from the
west and east strips: a marker that no routing mends. The run was stopped there, and the strips now end
0.3 um short of each signal pin on their layer (``70dcc52``).

.. code-block:: text

   Metal Spacing    bbox = (8.3410, 252.7200) - (8.3520, 253.0200) on Layer M5     (u_tile_0's first pin)

The second attempt
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 41
     - run 40
   * - timing-driven placement
     - +10.26% area (6.43% routability inflation, 3.83% timing-driven)
     - +11.94% (8.21% and 3.73%)
   * - hold buffers after the tree (margin 18 ps)
     - 3,351
     - 3,363
   * - global route
     - load buses' parts on their planned M7 route (1,919); 370 buffers on 214 nets, 109 hold buffers;
       setup +0.73 ps, hold +18.02 ps
     - 1,193 buffers on 1,030 nets, 269 hold buffers; setup -0.57 ps, hold +17.96 ps
   * - detailed route, markers after iterations 0 to 7
     - 19,167, 2,709, 1,506, 232, 95, 83, 80, 80
     - 19,171, 2,821, 2,180, 146, 74, 66, 66, 34

The placement grew 1.7 points less, all of it in the routability inflation, and the detailed route's
first iterations took as long as run 40's, so the growth does not explain their length. After the fifth iteration the 83 markers were of three kinds:

- 35 against the strips, of wires outside the tiles' outlines: M2, M4 and M6 ends beside the west edge
  of ``u_tile_0`` (x 8.003 to 8.064) and of ``u_tile_4`` (x 85.379 to 85.440), and beside the east
  edge of ``u_tile_0`` (x 77.454). A strip that starts at the outline takes the outline's own tracks
  from the channels beside it, which the tile's abstract left free.
- 25 shorts and spacing markers of the candidate lanes' input pins (``cand0_data``, ``cand1_data``,
  ``cand0_valid``) on M3 and M4 at the west edge of the spine (x 0.44 to 0.54, y 158 to 173), against
  the via stack of the spine's first VDD strap on M5 (x 0.432 to 0.552). Run 40 left four of them.
- a few shorts on M7 between load bus wires over ``u_tile_8`` and ``u_tile_4``.

The detailed route took 2 h 50 min (run 40: 2 h 15 min); a CI run of 8 threads and stage trials of
4 threads shared the 15-core machine with it for about an hour of that. The router mended the last two
kinds. From its 28th iteration on, 6 markers were left, all against the
strips: ends of ``load_data`` wires on M2, M4 and M6 beside the west edge of ``u_tile_0`` (x 8.003 to
8.064) and one beside its east edge.

.. code-block:: text

   Metal Spacing          net:load_data\[24\]   (8.0030, 284.2560) - (8.0640, 284.2800) on Layer M4
   Lef58SpacingEndOfLine  net:load_data\[12\]   (8.0430, 276.5440) - (8.0640, 276.5760) on Layer M6

The routed ECO of the fill stage now opens the strips again before its incremental route
(``flow/hallstatt_iso/eco.tcl``): they hold no metal, and the wires are then checked against the tiles'
abstracts, whose obstructions lie 0.277 um further in.

The routed extraction before the ECO
------------------------------------

The fill stage's ECO opened the 216 strips again, and read the routed extraction before its changes:

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
     - run 40
   * - setup at SS, global route's parasitics
     - +0.73 ps
     - -0.57 ps
   * - setup at SS, routed extraction before the ECO (TNS)
     - -69.31 ps (-160.0 ps)
     - -70.1 ps (-1,909 ps)
   * - hold at FF, routed extraction before the ECO
     - -9.64 ps
     - -2.9 ps
   * - worst tile load pin, routed
     - -5.42 ps (``u_tile_3/load_data[45]``)
     - -70.1 ps (a southern tile's ``load_data``)
   * - ECO cells new or resized, nets routed again
     - 205, 404
     - 80, 160

Planning the load buses' route in the estimate mended the load paths: the worst routed tile load pin
went from -70.1 to -5.4 ps, and the total negative slack fell from -1,909 to -160 ps. The worst slack
did not move, because another path took its place: three endpoints of one register in the north strip,
``u_gather.g_gather[4].stored_count[1]``, into the spine's ``u_gather.g_lane[1].count[5]`` (-69.3 ps),
``g_lane[0].count[5]`` (-66.9 ps) and ``g_lane[1].count[4]`` (-17.2 ps). The next worst endpoint reads
-5.4 ps. The path's wire buffers between the strip and the spine take 82 and 95 ps on the routed
wires:

.. code-block:: text

     Cap    Slew   Delay    Time   Description
    6.66   50.30   68.53  649.15 v u_gather.g_gather[4].stored_count[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
   20.72   16.93   45.06  694.22 v wire11336/Y (BUFx12f_ASAP7_75t_R)
    6.78   25.61   82.29  776.50 v wire11335/Y (BUFx4f_ASAP7_75t_SL)
    1.74    9.42   29.27  805.77 v wire4346/Y (BUFx6f_ASAP7_75t_L)
   31.91   54.21   24.74  830.51 v wire4345/Y (BUFx6f_ASAP7_75t_L)
    4.15   24.52   95.11  925.63 v place2486/Y (BUFx3_ASAP7_75t_SL)
   ...
                         -69.31   slack (VIOLATED)

The estimate's gap (R1) is therefore 70.0 ps at the worst endpoint, against 25 ps asked, and it lies on
one path whose global route was not compared with its detailed route in this run. The ECO changed 205
cells, 5 over the 200 that R1 allows. Hold at FF read -9.64 ps before the ECO (run 40: -2.9 ps).

Finding R2 on run 41's routed top: over the 1,084 scan inputs of the two result FIFOs, at FF in
``shift``, the capturing clock comes at most 19.1 ps after the launching one (17.8 ps in
``u_result_fifo_1``), the worst hold slack is +15.3 ps, and 892 of them are driven by a hold buffer.

The ECO and the final top
-------------------------

The fill stage's ECO (20 min 36 s) changed 205 cells and routed 404 nets again; its incremental route
went from 71 markers after its first iteration to 13, 8 and 0 (``FLW-9181``). Setup read -101.4 ps and
hold +14.95 ps after the physical part, and 131 threshold-voltage swaps then took setup to +12.42 ps in
the swap pass's own session. The stage ended on setup +9.22 ps and hold +4.81 ps, the flow's reading at
SS and FF, and the final report and the GDS merge followed (``make top-final`` exit 0). This is the
first top of release 1.2 with a final database.

Sign-off of it (``signoff run signoff/hallstatt_iso.toml -j 7``) fails on one item, so the base is not
closed. When this record was written the checks below had ended; ``drc`` and ``mutants`` had not, and
their verdicts are not in this record.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, equiv, macros, parasitics, electrical,
         slack (30 of 30), corners, bench, crossings, rtl, coverage, exceptions, constrained, power,
         sdc, gatesim, routing, ir, lvs
   FAIL  clocks       9 of 10 items passed, 217 s
         fail port_skew/func/SS/clk_core: 0.08618 ns (at most 0.0446),
         u_tower_input.strip_data[68]$_DFFE_PP_/CLK at 0.4093, mean 0.4955; 160 of 531 port registers over

The 160 registers over are the tower port's capture registers, ``u_tower_input.strip_data``, clocked at
409 to 450 ps at SS against the port registers' mean of 495.5 ps. The fill stage's ECO had moved 36
clock buffers to SLVT for the 43 port registers more than 26 ps late (``FLW-9171``), and among them are
buffers above the whole strip (``clk_core_strip_root``, ``clkbuf_0_clk_core_strip``,
``clkbuf_1_1__f_clk_core_trunk`` and the ``delaybuf_*`` chain), which pull the early ``strip_data``
registers earlier too. The pass judges a buffer by the late registers below it only. That this is the
whole cause is not shown: the registers' arrivals before the ECO were not read.

.. figure:: ../doc/images/hallstatt_iso_base41_route.png
   :width: 60%

   Run 41's final top, routed, drawn by ``flow/hallstatt_iso/save_image.tcl`` with ``IMAGE_ROUTING=1``
   and ``IMAGE_MARKS=1``: the load buses' M7 columns over the tiles, the spine and the north strip. At
   this width the spare clusters' highlight is too small to pick out.

The west edge of the spine
--------------------------

Within 4 um of the west edge between the tile rows (y 156 to 175) the global-routed top holds 271 hold
buffers and 49 input buffers, against release 1.1's 186 and 42 (run 39's build, same stage). The hold
margin of 18 ps also applies to the input ports, and their hold buffers sit at the pins, beside the
strap. A trial of the tree stage on run 41's placement, with the input ports (all but the tower ports,
which carry the strip's own margin) repaired at release 1.1's 10 ps by a flow-only minimum input delay
of 8 ps, inserted 2,544 hold buffers instead of 3,351; near the west edge it left 245 instead of 259.
The port margin therefore explains most of the growth of hold buffers since release 1.1 but not the
crowding at the west edge, which is not traced further here.

Finding R2 on run 40's routed top
---------------------------------

Read on run 40's routed database and its extraction before the ECO, in ``shift`` at FF, the 1,084 scan
inputs of the two result FIFOs' registers see their capturing clock at most 19.6 ps after the launching
register's (``u_result_fifo_0``; 15.0 ps in ``u_result_fifo_1``), against about 90 ps in release 1.1,
and the worst hold slack among them is +14.2 ps. 844 of them are driven by a hold buffer, from the
tree stage's repair at 18 ps of margin, which reaches scan hops whatever their skew. The runs therefore
do not show the FIFO's paths meeting hold without hold buffers, as finding R2 asks. The figures come from
a script in the run's scratch folder (OpenSTA, ``find_timing_paths`` to each ``SI`` pin), which is not in
the repository.
