Hallstatt-ISO integration notes
===============================

Hallstatt-ISO is the isolation-sum engine of one phi sector, and the chip
carries eight of them. The block ``hallstatt_iso`` is hardened on ASAP7 for
``clk_core`` at 1.12 GHz at SS, 0.63 V, 100 C, and contains twelve instances
(``u_tile_0`` to ``u_tile_11``) of the hardened tile ``iso_tile``. For the
first routed tile the floorplan script derives a die of about 237 by 334 um,
and the LEF gives the final outline. Its behaviour at the ports is specified in
the Hallstatt-ISO interface notes.

Instantiation
-------------

The chip places eight engines, one per phi sector, and each is an instance of
the same hard block ``hallstatt_iso``. Nothing inside the block differs between
the instances. Each instance has its own clock, reset and scan pins and needs
its own set of bumps in the pattern below. The figures in this section come
from run 19 (its final databases, in a checkout at commit ``bfa1ae7``) and from
the views that ``make handoff`` wrote from them.

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The LEF outline is 240.192 by 339.39 um (81,519 um\ :sup:`2`, run 19), with its
origin at the lower left corner, so the eight engines take 0.652 mm\ :sup:`2`.
The block's M9 straps start 9 nm below the outline (at y = -0.009 um), and the
abstract's obstructions and supply pins reach down to the same line. The chip
must treat the south edge as lying at y = -0.009 um when it spaces its own
shapes.

The block was signed off in R0 only, and it must be placed in R0. A rotation by
90 degrees would turn every layer's preferred direction. A mirrored placement
(MX, MY or R180) keeps the directions, but the block's track grids are not
symmetric about its centre lines (the M5 tracks of the north pins, for
example, start 12 nm from the west edge and end 36 nm from the east edge), and
no placement offset puts the mirrored tracks of every layer back on one chip
grid.

The block's tracks and rows are the kit's, counted from the block's origin. If
the chip uses the kit's track offsets from its own origin, the block's origin
must lie on a multiple of 2.88 um in x (the least common multiple of the
vertical layers' pitches of 36, 48, 64 and 80 nm) and of 8.64 um in y (the
horizontal layers' pitches and the M2 track pattern, which repeats every row of
270 nm). A multiple of 8.64 um in x also lines the block's rows up with the
chip's sites of 54 nm.

Pins
~~~~

Every signal pin is a 24 nm wide strip on the outline that reaches 0.4 um into
the block. The west and east pins sit in the band of the spine (y = 156.06 to
174.16 um), and the tower-load pins are spread along the full north edge.

.. list-table:: Pins of ``hallstatt_iso`` (run 19)
   :header-rows: 1
   :widths: 34 10 8 32 8

   * - ports
     - edge
     - layer
     - position along the edge (um)
     - pins
   * - ``cand0_valid``, ``cand0_ready``, ``cand0_data[47:0]``
     - west
     - M4
     - y = 166.09 to 174.16
     - 50
   * - ``rst_n``, ``clk_core``, ``scan_en``
     - west
     - M4
     - y = 165.95, 165.76, 165.61
     - 3
   * - ``cand1_valid``, ``cand1_ready``, ``cand1_data[47:0]``
     - west
     - M4
     - y = 157.36 to 165.42
     - 50
   * - ``scan_in[7:0]``
     - west
     - M4
     - y = 156.06 to 157.21
     - 8
   * - ``tower_valid``, ``tower_ready``
     - north
     - M5
     - x = 8.70, 10.09
     - 2
   * - ``tower_data[159:0]``
     - north
     - M5
     - x = 11.48 to 231.52, about 1.38 um apart
     - 160
   * - ``res0_valid``, ``res0_ready``, ``res0_data[24:0]``
     - east
     - M4
     - y = 166.43 to 174.06
     - 27
   * - ``res1_valid``, ``res1_ready``, ``res1_data[24:0]``
     - east
     - M4
     - y = 158.46 to 166.14
     - 27
   * - ``scan_out[7:0]``
     - east
     - M4
     - y = 156.11 to 158.17
     - 8

The exact position of each pin is in the LEF. ``clk_core`` leaves the west edge
at y = 165.756 um, at the west end of the spine, where the block's own clock
trunk starts.

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on the block's M9 straps: 24 straps each, 1.6 um
wide on a 10 um pitch, running from y = -0.009 to 339.129 um. The ``VDD``
straps are centred at x = 7, 17, ..., 237 um and the ``VSS`` straps at x = 2,
12, ..., 232 um. The abstract also lists short pieces of both nets on M1, M2,
M6 and M8 where the block's rails and straps meet the outline. The chip must
connect to the M9 straps only, since the IR figures assume nothing else.

The static IR drop of run 19 (0.60% on ``VDD`` and 0.78% on ``VSS`` at TT,
0.70 V, for the workload's 24.47 mW) was computed with each bump feeding the
block as follows, and the chip's bumps must stand in the same places relative
to each engine's origin:

- The bumps stand on a lattice of 9 by 13 positions, 25 um apart and centred
  on the block: x = 20.096 + 25 i (i = 0 to 8) and y = 19.695 + 25 j (j = 0 to
  12), in um from the block's origin.
- ``VDD`` bumps stand where i and j are both even (35 bumps), and ``VSS``
  bumps where both are odd (24 bumps). Each rail's bumps are thus 50 um apart
  on both axes, and the two rails are offset by 25 um on both axes.
- Each bump's pad is 16 um square and lands on the two M9 straps of its own
  rail under it. Sign-off names four points 4 um apart along each of the two
  straps, inside the pad, as the power sources.

The eight engines take 472 bumps (280 ``VDD`` and 192 ``VSS``).

Keep-outs
~~~~~~~~~

- The abstract obstructs M1 to M9, and the threshold-voltage implant layers,
  over the whole outline. The chip routes no signal and places no cell over the
  block, and its power grid meets the block only at the M9 straps.
- The 9 nm below the south edge belong to the block, as above.
- The pins can be reached from outside the outline only. The chip must leave
  room for the 111 west pins and the 62 east pins on M4, in the band of y =
  156.06 to 174.16 um, and for the 162 north pins on M5 along the north edge.
- Spacing between the chip's own cells and the block was not checked, since
  sign-off ran DRC on the block alone. The chip's DRC deck decides it.

Hand-off
--------

``make handoff`` writes the views of both levels into ``build/handoff/iso_tile/``
and ``build/handoff/hallstatt_iso/`` from the final databases and the committed
constraints. ``make handoff-check`` then reads every view back, and
``make handoff-report`` writes the Vt mix and clock insertion report.
``HANDOFF_REBUILD=0`` writes the views from databases that are already built,
without running the flows.

.. list-table:: Hand-off views of each level (``LEVEL`` is ``iso_tile`` or ``hallstatt_iso``)
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final GDS. The top's holds the tile's cell, merged in full and
       placed 12 times.
   * - ``LEVEL.lef``
     - abstract with signal pins, supply pins (the tile's on its 13 M6 straps
       of each net, the top's on M9) and obstructions on every layer it uses
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models, each written in a session with only its corner's
       libraries loaded. The top's is a model of the whole block, written with
       the tile's model of the same corner in place of each tile.
   * - ``LEVEL.v``
     - netlist for simulation, without taps, fill and decap
   * - ``LEVEL_lvs.v``
     - netlist for LVS, with every cell and its supply connections
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the final routing, one file for each timing corner
   * - ``LEVEL_func_ss.sdc`` and the five others (``func`` and ``shift`` at
       SS, TT and FF)
     - constraints of one mode at one corner, in plain SDC that reads on its
       own
   * - ``build/handoff/liberty/``
     - copies of the kit's sequential Liberty files for ``shift``, see below

The views need these notes:

- ASAP7 has one set of extraction rules (``rcx_patterns.rules`` holds one
  corner), so the three SPEF files of a level hold the same parasitics. Each
  names its corner in a comment below its header line.
- The top's netlist and SPEF hold the top's cells and nets, and the tiles are
  instances of ``iso_tile``. A flat analysis reads ``iso_tile.v`` and
  ``iso_tile_CORNER.spef`` once for each of ``u_tile_0`` to ``u_tile_11``.
- The timing models are written from the flow's constraints, with ``scan_en``
  free and at the functional period, and without driving cell or derate, so the
  level above applies its own. The tile's models are the ones that the top's
  sign-off reads in both modes. ``VDD`` and ``VSS`` appear in the models as
  plain pins without a capacitance, and the models have no ``pg_pin`` groups.
- OpenSTA's model writer leaves a hardened block's own clock latency out of the
  clock tree paths that it writes on the clock pin, so the top's models counted
  each tile's clock pin as a register. The hand-off replaces both figures of
  every model with the timer's latency, the tiles' internal latency included.
  At SS the top's model gives 465.1 to 565.8 ps (the writer gave 288.5 ps for
  the maximum), at TT 342.4 to 416.3 ps and at FF 268.2 to 340.5 ps (run 19).
  These count from an ideal edge at the pin. The flat figures below include the
  BUFx2 that the block's SDC puts on ``clk_core``.
- Each SDC file is the block's sign-off constraints for its mode with every
  budget and reference resolved: the clock, uncertainty, derates, driving
  cells, loads, case analysis on ``scan_en`` and every port delay, the latter
  referred to a named register clock pin. The files source nothing and use no
  variable.
- In ``shift``, ``scan_en`` is held at 1. ASAP7's clock gate then makes OpenSTA
  stop the clock at every gate, so the ``shift`` files must be timed with the
  copies in ``build/handoff/liberty/``, in which the condition of the gate's
  falling arc is removed, as sign-off does.

The check (``scripts/check_views.sh``) reads the GDS and Liberty files as text,
the LEF and Liberty of each level into an empty OpenROAD design, and both
netlists linked against the kit's views and the tile's hand-off views. It then
reads the SPEF and SDC of each corner and mode, and fails on any warning or
error but the kit's own Liberty notes. On run 19's views it passed, and the
slacks it read equal run 19's sign-off figures (``func`` at SS, TT and FF,
``shift`` setup at SS and hold at FF). For the top in ``func`` they are +9.5
ps of setup at SS and +6.9 ps of hold at FF, for the tile +14.9 ps and +5.5 ps.

Vt mix and clock insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~

The report (``scripts/vt_insertion_report.sh``) counts the threshold-voltage mix
of the functional cells in each final database, and measures the clock
insertion from ``clk_core`` to every flop on the hand-off's netlists and SPEF,
flat, in ``func`` and ``shift`` at SS and FF. It names its run and the commit of
the databases' checkout. Run 27, the release run of release 1.0 (commit ``96b34f3``), gave the figures
below, the same as run 26's, and ``shift`` gave the same insertion as ``func``. Every level is within the limits at both corners
(run 24: 597.4 ps of insertion at SS and 127.7 ps of skew at FF, set by the top's result-buffer
registers).

.. list-table:: Vt mix of the functional cells, run 27 (limits SLVT at most 25%, RVT at least 30%)
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - level
     - cells
     - SLVT
     - LVT
     - RVT
   * - ``iso_tile``
     - 22,099
     - 288 (1.3%)
     - 4,369 (19.8%)
     - 17,442 (78.9%)
   * - ``hallstatt_iso``, own cells
     - 20,757
     - 112 (0.5%)
     - 2,664 (12.8%)
     - 17,981 (86.6%)
   * - one engine (top and 12 tiles)
     - 285,945
     - 3,568 (1.2%)
     - 55,092 (19.3%)
     - 227,285 (79.5%)

.. list-table:: Clock insertion from ``clk_core`` in ``func``, run 27 (ps; limits 595 ps and 100 ps of skew)
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - flops
     - corner
     - count
     - min
     - mean
     - max
     - skew
   * - ``iso_tile`` alone, from its own pin
     - SS
     - 2,561
     - 281.8
     - 292.0
     - 315.9
     - 34.1
   * - the top's own, in the engine
     - SS
     - 3,613
     - 463.6
     - 487.5
     - 511.7
     - 48.1
   * - the tiles', in the engine
     - SS
     - 30,732
     - 473.0
     - 496.8
     - 529.9
     - 56.9
   * - every flop of the engine
     - SS
     - 34,345
     - 463.6
     - 495.8
     - 529.9
     - 66.3
   * - ``iso_tile`` alone, from its own pin
     - FF
     - 2,561
     - 149.4
     - 156.8
     - 173.0
     - 23.6
   * - the top's own, in the engine
     - FF
     - 3,613
     - 264.6
     - 283.7
     - 319.8
     - 55.2
   * - the tiles', in the engine
     - FF
     - 30,732
     - 264.3
     - 279.8
     - 301.1
     - 36.8
   * - every flop of the engine
     - FF
     - 34,345
     - 264.3
     - 280.2
     - 319.8
     - 55.5

Clock reference of the port budgets
-----------------------------------

The budgets of the Ports and budgets table count from the clock arrival at one
register of the block, which sign-off's procedures choose as the register
nearest the mean arrival over the level's own registers (for the top, without
the tiles'), at each corner. The
hand-off SDC names that register's clock pin in ``-reference_pin``, and its
header gives the arrivals. The arrivals are measured from ``clk_core`` driven by
a BUFx2, with the 5% derates, and the mean of the early and late arrival is the
register's latency. ``shift`` uses the same register and arrivals at each
corner.

.. list-table:: Reference of the top's port budgets, run 27 (release 1.0)
   :header-rows: 1
   :widths: 10 22 48 20

   * - corner
     - mean arrival over the top's registers
     - reference register
     - its early and late arrival
   * - SS
     - 487.5 ps
     - ``u_result_fifo_1.g_entry[14].stored[16]$_DFF_P_``
     - 447.6 and 527.5 ps
   * - TT
     - 357.7 ps
     - ``u_result_fifo_1.g_entry[7].stored[21]$_DFF_P_``
     - 328.9 and 386.4 ps
   * - FF
     - 283.7 ps
     - ``u_result_fifo_0.g_entry[5].stored[16]$_DFF_P_``
     - 260.3 and 307.1 ps

A neighbour's port register must therefore be clocked 487.5 ps after the edge
at this engine's ``clk_core`` pin at SS, 357.7 ps at TT and 283.7 ps at FF, for
the budgets to hold as given (run 24: 534.0, 394.2 and 314.1 ps; the banded
clock tree of run 26 brought the top's registers earlier). Any other
arrival moves the budget of every port between the two blocks by the difference.

The tile's budgets are the project's own and are met inside the top. They are
580 ps for every input and 520 ps for every output in ``func``, and 3 ns in
``shift``, counted in the same way from the tile's registers.

.. list-table:: Reference of the tile's port budgets, run 19
   :header-rows: 1
   :widths: 10 22 48 20

   * - corner
     - mean arrival over the tile's registers
     - reference register
     - its early and late arrival
   * - SS
     - 292.0 ps
     - ``u_tower_store.towers[403]$_DFF_P_``
     - 263.4 and 320.5 ps
   * - TT
     - 205.4 ps
     - ``u_tower_store.towers[1494]$_DFF_P_``
     - 186.2 and 224.6 ps
   * - FF
     - 156.8 ps
     - ``u_tower_store.towers[490]$_DFF_P_``
     - 142.2 and 171.3 ps

Timing views
------------

The Liberty views of both levels are written by OpenSTA's ``write_timing_model`` from the finished
database, one corner a session. An input's setup and hold checks are single numbers, an output's
clock-to-output arc is a table over its load, and the clock pin carries the block's insertion. A check
holds only for the edge it was timed with, so a level that times a block by its views must keep the
edges at the block's pins within the slews the views were written at.

Run 19's tile views were written with ideal edges at every pin, while the top gave the tiles' inputs
up to 1.19 ns at SS (1,537 of 2,292 pins over 320 ps) and their clock pins 15 to 53 ps. On the same
paths the top's sign-off on the views read up to 183 ps more setup slack into the tiles than flat
timing, and up to 11 ps more hold slack at FF (run record "The tile's timing views against flat
timing"). The rule below is in the flow as a switch (``VIEW_PIN_SLEWS``), and each data input would
then carry its slew as a ``max_transition``, which the top's repair and sign-off's electrical check hold.
The switch is off in the closing run: on such views the top's global placement diverged. The tile's
views are therefore written with ideal edges, as in run 19, and the flat timing is the measure of the
paths into the tiles.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - pin
     - slew the view is written at
     - what the level above must give
   * - ``load_*`` (the repeated load buses)
     - 120 ps for late paths, an ideal edge for early ones
     - at most 120 ps
   * - other data inputs
     - 320 ps for late paths, an ideal edge for early ones
     - at most 320 ps, the libraries' limit
   * - clock
     - the range of the top's tree at the tile's clock pin, 15 to 55 ps at SS, 5 to 55 ps at TT and 5 to
       50 ps at FF
     - a slew within that range

Two further points follow from how ``write_timing_model`` works:

- It times the block without derates, and the 5% derates of the level above reach a view's arcs but
  not its checks. The checks are therefore written again with 5% on the block's own cells and nets.
- It writes only the late clock-to-output, which the level above also reads for hold. The fast view
  carries the early one instead.

The views of ``hallstatt_iso`` in the hand-off are still written with ideal edges at its pins, so the
chip's timing of the block on them is optimistic at every input that sees a slow edge, by up to the
delay of the block's input buffer at that slew. ``scripts/model_vs_flat.sh`` times the tiles' worst
paths on the views and flat, and gives each path's gap with its causes.

The block's views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/top_model_vs_flat.sh`` compares the views of ``hallstatt_iso`` with flat timing at the
block's ports, as ``scripts/model_vs_flat.sh`` does at the tiles' pins. The view is timed as the chip
will time it, as one instance of the ``hallstatt_iso`` cell in a wrapper under the hand-off SDC of
``func`` at the corner. That SDC refers every port delay to a register inside the block, so the script
moves each delay onto the wrapper's port by the register's arrival that the SDC's header gives. The same
ports are timed flat on the top's netlist with the tiles' netlists and the SPEF of the top and of every
tile, under the same SDC. For the 20 worst ports of each group, by the worse slack of the two, the
difference is split into its causes: the top alone, with the tiles' views, is timed as
``write_timing_model`` times it, which gives every written check back, and the flat chip's conditions
are added one at a time. A run of both corners takes about 10 minutes on one thread.

On run 19's hand-off views (commit ``bfa1ae7``) the view is optimistic at every port timed in both, in
both checks. Differences are the flat slack less the view's.

.. list-table:: The views of ``hallstatt_iso`` against flat timing, run 19 (ps)
   :header-rows: 1
   :widths: 18 8 16 16 14 14

   * - ports
     - timed
     - worst slack on the view
     - worst slack flat
     - difference, 20 worst ports
     - difference, every port
   * - inputs, setup at SS
     - 270
     - +39.3 (``res1_ready``)
     - +9.5 (``tower_valid``)
     - -46.6 to -25.8
     - -46.6 to -25.8
   * - outputs, setup at SS
     - 55
     - +165.7 (``tower_ready``)
     - +156.5 (``tower_ready``)
     - -10.6 to -8.8
     - -10.6 to -8.6
   * - inputs, hold at FF
     - 270
     - +32.2 (``cand1_valid``)
     - +11.2 (``tower_data[107]``)
     - -24.1 to -20.9
     - -26.9 to -20.5
   * - outputs, hold at FF
     - 55
     - +66.5 (``res0_data[5]``)
     - +51.6 (``res0_data[5]``)
     - -15.7 to -13.3
     - -17.1 to -12.2

The causes, over the 20 worst ports of each group:

- Derates. The view's checks are written without derates, and the SDC's 5% reaches the view's arcs but
  not its checks. This costs 27.6 to 46.0 ps of setup at SS and 18.6 to 22.2 ps of hold at FF into the
  block. At ``tower_valid`` the view's check holds the capture clock at 516.3 ps behind the pin, where
  the flat chip's early clock arrives at 496.6 ps.
- Early clock-to-output. The fast view holds only the late clock-to-output, which the chip also reads
  for hold, so hold at FF out of the block is 15.7 to 18.1 ps optimistic.
- Clock edge at ``clk_core``. The view is timed from an ideal clock edge, and the SDC's BUFx2 gives 18
  to 22 ps at SS and 9.5 to 11 ps at FF. The block's tree is later by it, which at SS gains 6.6 ps into
  the block and costs 8.5 ps out of it, and at FF costs 3.3 ps of hold into the block and gains 2.8 ps
  out of it.
- Edge at the data inputs. With the BUFx2 of the budgets the inputs see 11 to 18 ps at SS and 4.6 to
  5.5 ps at FF, against the view's ideal edge. This costs 2.7 to 6.7 ps of setup and gains 1.1 to 1.5 ps
  of hold. A slower driver in the chip would cost more.

The other shares are under 2.5 ps: the clock at the block's pin (1.9 ps earlier flat at SS), the view's
arcs at the port's load (0.4 to 2.3 ps, the most at ``cand0_ready`` and ``cand1_ready``, whose pins
carry 3.2 and 3.4 fF in the view on top of the 10 fF load; whether this counts wire twice was not
traced), and the flat path's own register (up to 1.7 ps). ``scan_out[7:0]`` is timed on the view only,
because in ``func`` the block holds it at 0 through ``scan_en``, while the view, written with
``scan_en`` free, keeps its clock-to-output arcs.

On run 24's views (commit ``7a1aae9``) the same comparison reads every port timed in both
optimistic again: setup at SS by 28.0 to 45.9 ps into the block and 8.7 to 13.0 ps out of it, and hold
at FF by 22.7 to 30.6 ps into the block and 13.3 to 18.0 ps out of it. On run 27's views (release 1.0, commit
``96b34f3``; run 26 gave the same tables) it reads setup at SS 29.8 to 41.6 ps optimistic into the block (270 ports) and 8.9 to
15.4 ps out of it (55 ports), and hold at FF 17.3 to 24.4 ps into it and 10.2 to 17.9 ps out of it, the
derates the largest share at every port.

The chip's timing of the block on these views is therefore optimistic at every port, by up to 42 ps of
setup at SS and 25 ps of hold at FF in release 1.0, and the flat figures are the measure at the ports. The second pass
that the flow has for the tile's views (checks with the derates and the fast view's early
clock-to-output, behind ``VIEW_PIN_SLEWS``) is not applied to the top's views. TT, ``shift``, setup at
FF and hold at SS were not compared.

Clock
-----

``clk_core`` enters on the west edge at the spine. The specification caps
insertion at 595 ps from that pin to any flop, tiles included, with skew
within 100 ps, and the plan is 450 ps at SS. In ``shift`` the same pin carries the
scan clock at 100 MHz.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The blocks on the other side of the ports
(the track stage, the link block and the sorter) must clock their port
registers at the same mean arrival as this block. Any difference between the
two arrivals comes straight off the budget of the ports between them. The
measured mean arrival is in the README.

Ports and budgets
-----------------

Every output comes from a flop. Every input goes to a flop with at most a
buffer in between, except the handshake inputs (``cand*_valid``,
``tower_valid``, ``res*_ready``), which pass one level of handshake logic
inside their budget. Budgets assume a BUFx2 driver and a 10 fF load at each
port.

.. list-table::
   :header-rows: 1
   :widths: 22 42 10 14 12

   * - interface
     - ports
     - edge
     - ``func``
     - ``shift``
   * - candidate lanes
     - ``cand0_*``, ``cand1_*`` (valid and 48-bit data in, ready out)
     - west
     - 400 ps
     - 3 ns
   * - tower load
     - ``tower_valid``, ``tower_data[159:0]`` in, ``tower_ready`` out
     - north
     - 315 ps
     - 3 ns
   * - results
     - ``res0_*``, ``res1_*`` (valid and 25-bit data out, ready in)
     - east
     - 360 ps
     - 3 ns
   * - clock
     - ``clk_core``
     - west, at the spine
     -
     -
   * - reset
     - ``rst_n``
     - west
     - 400 ps
     - 3 ns
   * - scan
     - ``scan_en``, ``scan_in[7:0]``
     - west
     - 400 ps
     - 3 ns
   * - scan
     - ``scan_out[7:0]``
     - east
     - 400 ps
     - 3 ns

A budget is the input or output delay outside the block, and the return signal
of each interface carries the same figure as its data.

Reset
-----

``rst_n`` is synchronous to ``clk_core`` and active low. It must be asserted
together with the resets of the link block, the track stage and the
sorter, for at least 8 cycles (8 rising edges with ``rst_n`` low).

- Every port closes at the first edge that samples ``rst_n`` low. A transfer
  at that edge still takes place at the port, and the source counts it as done,
  but the engine discards it. A result taken at that edge is lost as well, and
  the sorter, reset at the same time, drops it too.
- The ports stay closed until the last of the three internal reset stages has
  been released after ``rst_n`` rises. Sources simply see ``ready`` low.
- The engine then restarts in LOAD with the reset configuration, lane 0 holding
  priority and full credits.

A reset of the engine alone while its sources run mid-event leaves the map and
the candidates one event apart, because the tower stream carries no frame
marker. The engine takes the next 120 beats it receives as the next map, and it
stays out of step until the sources are reset too.

Scan
----

The block has full scan with 8 chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. Each holds a share of the top's flops and six of the tiles'
48 chains. The chains are built from SDFHx1, which has only an inverting output,
so the data inverts at each flop. The order of every chain can be read from the
netlist. Each ``scan_out`` port is driven through an AND with ``scan_en``, so it
stays low in functional mode as the interface specifies.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - mode
     - ``clk_core``
     - ``scan_en``
   * - ``func``
     - 1.12 GHz
     - held at 0
   * - ``shift``
     - 100 MHz
     - held at 1, which also opens every clock gate

Power
-----

The supply nets are ``VDD`` and ``VSS``, with pins on M9. The block expects the
chip's bumps on M9, one a rail every 50 um and staggered between the rails,
with each bump's pad area landing on the block's M9 straps.

The specification's 3% of static IR drop is used up inside the block and
counted from the bumps: 2.0% in the top's grid and 1.0% in each tile's. Any
drop ahead of the bumps belongs to the chip's own budget.

Routing layers
--------------

The top routes signals on M1 to M7, and the tiles on M1 to M6. M8 and M9 carry
the block's power mesh, so the chip routes no signal across the block.

Status
------

Release 1.0 is commit ``96b34f3``, built by run 27: one ``make signoff`` from a clean checkout of that
commit (2 h 15 min), then ``signoff run --release`` on each level (runs/19_release_run.rst). In it both
``iso_tile`` and ``hallstatt_iso`` are signed off (SIGNOFF PASS in the plain run and with the release
bars), every project check passes, and the project's flat timing of the chip passes: setup at SS
+5.3 ps, hold at FF +4.6 ps, insertion at most 529.9 ps at SS and skew 66.3 ps at SS and 55.5 ps at FF
over all 34,345 flops. The top's own margins are small: setup at SS +6.2 ps and hold at FF +4.9 ps in
sign-off. Port skew at the top is 24.2, 31.1 and 36.0 ps at SS, TT and FF (at most 44.6). Run 27 gave
the same figures as run 26, which had reached them through a continuation after its physical ECO
failed (runs/18_closing_run.rst); the physical ECO is off in this release. The block's views are
optimistic against flat timing by the figures in the comparison above, so a chip team that times the
block on its Liberty keeps that margin in hand. The README keeps the full table.
