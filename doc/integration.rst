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
174.16 um), and the tower-load pins are spread along the full north edge. The
west pins are spread evenly over that band in the order of the table, so that
both lane readys stand beside ``rst_n``.

.. list-table:: Pins of ``hallstatt_iso``
   :header-rows: 1
   :widths: 34 10 8 32 8

   * - ports
     - edge
     - layer
     - position along the edge (um), or order from the north
     - pins
   * - ``cand0_data[47:0]``, ``cand0_valid``, ``cand0_ready``
     - west
     - M4
     - 1st to 50th
     - 50
   * - ``rst_n``, ``cand1_ready``, ``clk_core``, ``scan_en``
     - west
     - M4
     - 51st to 54th
     - 4
   * - ``cand1_data[47:0]``, ``cand1_valid``
     - west
     - M4
     - 55th to 103rd
     - 49
   * - ``scan_in[7:0]``
     - west
     - M4
     - 104th to 111th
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
in the middle of the spine band, at the west end of the spine, where the
block's own clock trunk starts.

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
  free and at the functional period. Their checks carry the block's own
  derates and their arcs none, so the level above applies its own derates to
  the arcs only ("Timing views" below). The tile's models are the ones that the
  top's flow and sign-off read in both modes. ``VDD`` and ``VSS`` appear in the
  models as plain pins without a capacitance, and the models have no
  ``pg_pin`` groups.
- OpenSTA's model writer leaves a hardened block's own clock latency out of the
  clock tree paths that it writes on the clock pin. Every model's clock tree
  paths are therefore written again from the timer's latency, the tiles'
  internal latency included, early at a 5 ps edge and late at a 60 ps edge.
  They count from the pin. The flat figures below include the BUFx2 that the
  block's SDC puts on ``clk_core``.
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

Each level's Liberty views start from OpenSTA's ``write_timing_model`` on the finished database, one
corner a session, which gives the pins, their capacitance and the loads of the output tables.
``flow/scripts/view_tables.tcl`` then times the block again in a session of the same corner, and
``flow/scripts/view_tables.py`` writes the view's timing from it:

- Every setup and hold check of an input is a table over the slew at the data pin
  (``constrained_pin_transition``) and at the clock pin (``related_pin_transition``). The data axis
  holds the libraries' breakpoints 5, 10, 20, 40, 80, 160 and 320 ps up to the pin's limit, the clock
  axis 5, 10, 20, 40 and 60 ps. A check is the data arrival less the clock latency plus the register's
  setup time (hold the other way round) at the worst register of the input, with the block's own 5%
  derates. At ``write_timing_model``'s own slews the same timing without derates gives its numbers back
  exactly (0.000 ps at both levels).
- Every clock-to-output arc is written twice, a late arc for setup and an early arc for hold, each a
  table over the clock pin's slew and the load at the pin, without derates. The arcs include the
  block's wire from the output's driver to its pin, which ``write_timing_model`` leaves out (up to 13 ps
  at 1.44 fF on the tile), so the output pins carry no capacitance of their own. The two arcs carry the
  conditions ``clk_core`` and ``!clk_core``, so that OpenSTA keeps both and takes the later one for
  max paths and the earlier one for min paths. Without a condition it merges two arcs between the same
  pins. The clock is never constant, so both conditions stay open in every mode.
- An input pin carries a capacitance range (``rise_capacitance_range``, ``fall_capacitance_range``):
  the gates of its loads alone for early paths, and the gates with the block's wire behind the pin for
  late paths. A view can only lump that wire at the pin, where the chip's wire and driver see it
  unshielded, so each side takes the bound that is pessimistic for it.
- Each data input carries the top of its range as ``max_transition``, and the clock pin 60 ps. Below
  5 ps the tables extrapolate down to an ideal edge.
- The clock pin carries the block's insertion from its pin, the tiles' own latency included in the
  top's view: early at a 5 ps edge, late at a 60 ps edge (``min_clock_tree_path`` and
  ``max_clock_tree_path``).
- The top's combinational arcs from ``scan_en`` to ``scan_out[7:0]`` are ``write_timing_model``'s (late
  only, at a 40 ps edge). ``scan_en`` is constant in both sign-off modes, so they are not timed there.
- The top's combinational arcs from ``rst_n`` to ``cand0_ready``, ``cand1_ready`` and ``tower_ready``
  are ``write_timing_model``'s as well. They are timed in ``func``, and a neighbouring block sees them as
  paths from ``rst_n`` to the readys that it receives.

.. list-table:: Edge ranges of the views
   :header-rows: 1
   :widths: 16 26 14 44

   * - level
     - pins
     - range
     - where it comes from
   * - ``iso_tile``
     - ``load_*`` (the repeated load buses)
     - 0 to 160 ps
     - the buses are planned under 100 ps at the tile pins, and the top's repair holds them under the
       limit
   * - ``iso_tile``
     - other data inputs
     - 0 to 320 ps
     - the libraries' limit
   * - ``iso_tile``
     - ``clk_core``
     - 0 to 60 ps
     - the clock slew limit
   * - ``hallstatt_iso``
     - data inputs
     - 0 to 80 ps
     - what the chip's neighbours give: the SDC's BUFx2 driving up to about 10 fF of chip wire reaches
       80 ps at SS
   * - ``hallstatt_iso``
     - ``clk_core``
     - 0 to 60 ps
     - the clock slew limit

The level above applies its 5% cell and net derates (``set_timing_derate -cell_delay`` and
``-net_delay``, as the block's own SDC does) to a view's arcs, which are written without derates, and
no check derate (``-cell_check``) to its checks, which carry the block's own. A chip SDC that sets
``-cell_check`` derates on these cells counts the block's derates twice.

The top's flow and sign-off time the tiles on the same views that the hand-off delivers
(``build/iso_tile/views``, copied into ``build/handoff/iso_tile``).

The views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/model_vs_flat.sh`` times the top on the tiles' views and the flat chip (the top's netlist with
the tiles' netlists and every SPEF), and compares the worst slack through every signal pin of every
tile. ``scripts/top_model_vs_flat.sh`` times the top's own views as the chip will time them, one instance
in a wrapper under the hand-off SDC, against the flat chip at every port. Both run setup and hold at SS,
TT and FF in ``func`` and ``shift``, and fail wherever a view reads more slack than flat timing by more
than 1.0 ps. The tolerance is the comparison's own numerical noise, measured on run 27 (the written checks
come back to 0.001 ps, the tile alone and the same tile inside the flat chip differ by up to 0.47 ps, the
slew tables interpolate within 0.05 ps), rounded up. Over the 20 worst pins each way the scripts also
give the views' pessimism and its causes. ``make signoff`` runs both, and each also runs on views whose
checks are lowered by 20 ps, which must fail.

In run 39 (the ``make signoff`` of ``940c056``, release 1.1), the comparison at every pin and port
timed on both sides reads as follows. Optimism is the view's slack less the flat slack, at its worst over
every compared pin; pessimism is the flat slack less the view's over the 20 worst pins each way (most,
median, least). Both checks passed.

.. list-table:: The tiles' views against flat timing, run 39 (ps)
   :header-rows: 1
   :widths: 14 10 22 27 27

   * - run
     - pins
     - worst optimism
     - pessimism into the tiles
     - pessimism out of the tiles
   * - SS setup, func
     - 2,628
     - +0.1 at ``u_tile_0/scan_out[1]``
     - 7.5, 7.3, 7.2
     - 0.6, 0.1, -0.0
   * - TT setup, func
     - 2,628
     - +0.2 at ``u_tile_3/result_sum[10]``
     - 6.6, 6.3, 6.3
     - 0.5, 0.0, -0.2
   * - FF setup, func
     - 2,628
     - +0.2 at ``u_tile_11/result_sum[10]``
     - 5.4, 5.2, 5.1
     - 0.1, -0.0, -0.2
   * - SS hold, func
     - 2,628
     - -0.5 at ``u_tile_0/load_valid``
     - 6.3, 4.2, 1.9
     - 7.1, 3.4, 2.4
   * - TT hold, func
     - 2,628
     - -0.3 at ``u_tile_0/load_valid``
     - 4.5, 3.1, 2.2
     - 2.4, 2.1, 1.8
   * - FF hold, func
     - 2,628
     - -0.2 at ``u_tile_0/load_valid``
     - 3.4, 2.4, 1.8
     - 2.0, 1.4, 1.2
   * - ``shift``, six runs
     - 93 each
     - +0.1 at most
     - up to 33.7
     - up to 40.1

In ``shift`` OpenSTA passes no clock through a clock gate whose test enable is held at 1, so 2,547 of
the tiles' pins are timed on neither side and 93 are compared.

In release 1.1's first build (run 32) the tiles' outputs read up to 11.6 ps of setup too much at FF and
4.7 ps at TT, at 59 outputs on the top's longest nets (``u_tile_11/result_sum[5]`` the worst): the top's
delay calculator takes a view's arc at its net's effective capacitance, while the tile's own wire to the
pin carries the whole load (runs/21_view_tables.rst). On run 27's top, outputs on nets up to 15 fF had
stayed within 0.6 ps, so the tiles' outputs carry 15 fF as their ``max_capacitance`` (``ebbcb19``). The
top's repair then keeps every tile output under it (the worst is ``u_tile_10/result_sum[4]`` at 10.6 fF
in run 39, 10.6 fF at FF), and no output reads more than 0.2 ps too much. A chip that uses the tile's view elsewhere
must hold the same limit.

The top's sign-off slack into the tiles is below the flat slack on the same paths: at SS in ``func`` by
7.2 to 7.5 ps over the 20 worst pins. The scripts' split gives 3.7 to 3.8 ps of it to the clock at the
tile's pin, which the view takes on the lower bound of the clock pin's capacitance range for setup, and
the rest to the tile's own part of the path, the view's check against the tile timed alone at the top's
slews and derates.

.. list-table:: The top's views against flat timing, run 39 (ps)
   :header-rows: 1
   :widths: 14 10 22 27 27

   * - run
     - ports
     - worst optimism
     - pessimism into the block
     - pessimism out of the block
   * - SS setup, func
     - 325
     - -0.0 at ``res1_valid``
     - 0.7, 0.2, 0.2
     - 0.1, 0.1, 0.0
   * - TT setup, func
     - 325
     - +0.0 at ``res1_valid``
     - 0.8, 0.2, 0.1
     - 0.1, 0.1, -0.0
   * - FF setup, func
     - 325
     - -0.0 at ``res1_valid``
     - 0.9, 0.2, 0.2
     - 0.1, 0.1, 0.0
   * - SS hold, func
     - 325
     - -0.1 at ``scan_in[0]``
     - 25.9, 1.8, 0.3
     - 0.2, 0.1, 0.1
   * - TT hold, func
     - 325
     - -0.0 at ``res1_valid``
     - 15.6, 1.3, 0.2
     - 0.2, 0.1, 0.1
   * - FF hold, func
     - 325
     - +0.0 at ``res1_valid``
     - 10.3, 0.9, 0.2
     - 0.1, 0.0, 0.0
   * - ``shift``, six runs
     - 274 each
     - +0.1 at most
     - up to 25.9
     - up to 0.2

The eight ``scan_out`` ports are timed on the view only in ``func``, where the block holds them at 0, and
59 ports in ``shift``. The large hold pessimism into the block sits at a few handshake inputs
(``res1_ready``, ``res0_ready``, ``cand0_valid``), whose checks hold at an ideal edge, the bottom of the
range, where the chip's BUFx2 of the SDC gives a slower one.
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

Every output comes from a flop, except ``cand0_ready``, ``cand1_ready`` and
``tower_ready``, which are each their ready flop ANDed with ``rst_n``. Every
input goes to a flop with at most a buffer in between, except the handshake
inputs (``cand*_valid``, ``tower_valid``, ``res*_ready``), which pass one level
of handshake logic inside their budget, and ``rst_n``, which also reaches those
three readys. Budgets assume a BUFx2 driver and a 10 fF load at each port.

The path from ``rst_n`` to those three readys crosses the block in the same
cycle. It keeps the budget of ``rst_n`` at its start and the ready's budget at
its end, both as below, and the share left inside the block is derived in the
Hallstatt-ISO interface notes, Timing at the ports. Each of the three ports
has its own NOR2 and buffer at its pin, and the top's timing views carry an arc from
``rst_n`` to each (see `Timing views`_).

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

- ``cand0_ready``, ``cand1_ready`` and ``tower_ready`` are low in every cycle
  in which ``rst_n`` is low, so no packet or beat transfers at an edge that
  samples ``rst_n`` low, and the source keeps its packet or beat.
- ``res0_valid`` and ``res1_valid`` fall at the first edge that samples
  ``rst_n`` low. A result taken at that edge has reached the sorter, and the
  engine forgets it.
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

Spare cells and metal-only changes
----------------------------------

Release 1.2's base carries spare cells at both levels, so that a late logic change can be made in metal
alone (design plan, Spare cells and Metal-only changes). Each cluster holds 3 ``NAND2x1``, 3
``NOR2x1``, 2 ``INVx1``, one each of ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
``XOR2x1`` and ``BUFx2``, one ``SDFHx1`` register on the free clock and a scan chain, and three
``TIELOx1`` ties. The cells are named ``spare_<group>_<index>_<kind>_<n>``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - where
     - gates, registers
   * - ``hallstatt_iso``
     - 14
     - 6 on the spine (``spare_spine_*``), 6 on the north strip (``spare_strip_*``), 2 at the
       configuration registers (``spare_config_*``)
     - 210, 14
   * - ``iso_tile``, each instance
     - 12
     - a 3 by 3 grid (``spare_grid_*``) and 3 over the mask and adder tree (``spare_logic_*``)
     - 180, 12

.. figure:: images/hallstatt_iso_spares.png
   :width: 60%

   The top's spare clusters in run 40's placement (green): six on the strip, six on the spine and the
   two configuration clusters at its west end. Drawn by ``flow/hallstatt_iso/save_image.tcl`` with
   ``IMAGE_MARKS=1``, which also marks the metal-only ECO's new nets.

These are the counts of the base, before any change. The first change, release 1.2's reset values
(run 43, runs/28_release_1_2_metal_eco.rst), exchanged the base's own reset gates of two ``outer_r2``
bits and gave 14 register bits 18 spare gates of the clusters ``spare_config_0``, ``spare_config_1``,
``spare_spine_0`` and ``spare_spine_1`` at the west end of the spine. Left after it at the top, from the
changed top's DEF and the change's list of spares in use (``scripts/spare_inventory.py``, generated and
pasted here):

.. list-table:: Spare cells left, by cluster and kind
   :header-rows: 1

   * - cluster
     - centre (um)
     - and2
     - ao22
     - aoi21
     - buf
     - inv
     - nand2
     - nor2
     - oai21
     - or2
     - register
     - tie
     - xor2
   * - ``config_0``
     - 32.6, 164.8
     - 0
     - 0
     - 1
     - 1
     - 0
     - 1
     - 3
     - 1
     - 0
     - 1
     - 3
     - 1
   * - ``config_1``
     - 76.6, 166.9
     - 1
     - 0
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 0
     - 1
     - 3
     - 1
   * - ``spine_0``
     - 21.9, 164.7
     - 0
     - 0
     - 1
     - 1
     - 0
     - 1
     - 3
     - 1
     - 0
     - 1
     - 3
     - 1
   * - ``spine_1``
     - 61.4, 165.0
     - 0
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 0
     - 1
     - 3
     - 1
   * - ``spine_2``
     - 100.6, 164.9
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``spine_3``
     - 140.2, 165.0
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``spine_4``
     - 179.7, 165.0
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``spine_5``
     - 219.6, 164.4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``strip_0``
     - 28.8, 331.3
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``strip_1``
     - 65.7, 331.4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``strip_2``
     - 102.4, 331.4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``strip_3``
     - 139.2, 331.4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``strip_4``
     - 176.0, 331.3
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``strip_5``
     - 212.7, 331.4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - all
     -
     - 11
     - 11
     - 14
     - 14
     - 24
     - 38
     - 42
     - 14
     - 10
     - 14
     - 42
     - 14

14 clusters, 206 spare cells left and 42 ties, 18 in use

Each tile is unchanged, and each of its twelve instances keeps every spare (``scripts/spare_inventory.py``
on the tile's DEF):

.. list-table:: Spare cells left, by cluster and kind
   :header-rows: 1

   * - cluster
     - centre (um)
     - and2
     - ao22
     - aoi21
     - buf
     - inv
     - nand2
     - nor2
     - oai21
     - or2
     - register
     - tie
     - xor2
   * - ``grid_00``
     - 12.1, 12.3
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``grid_01``
     - 34.9, 12.0
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``grid_02``
     - 57.0, 12.2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``grid_10``
     - 12.0, 34.6
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``grid_11``
     - 34.7, 34.6
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``grid_12``
     - 57.3, 34.4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``grid_20``
     - 12.3, 57.2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``grid_21``
     - 34.8, 57.2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``grid_22``
     - 57.0, 57.0
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``logic_0``
     - 12.7, 35.2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``logic_1``
     - 35.4, 36.6
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - ``logic_2``
     - 56.7, 35.2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 3
     - 1
   * - all
     -
     - 12
     - 12
     - 12
     - 12
     - 24
     - 36
     - 36
     - 12
     - 12
     - 12
     - 36
     - 12

12 clusters, 192 spare cells left and 36 ties, 0 in use

``spare_config_0`` and ``spare_spine_0`` have no ``AND2``, ``AO22`` or ``OR2`` left, and
``spare_config_1`` one ``AND2``, so a further change of the configuration's reset or write logic takes
clusters further along the spine or builds a set or a clear from ``NAND2``, ``NOR2`` and ``INV``, of
which these clusters keep some.

Release 1.2's change was made as follows, with the targets of ``eco/eco.mk`` at ``f8b67a9``. The current
makefile leaves them out, because the current RTL needs no metal change, and a later change would take
them back on the next signed-off base:

1. Write the RTL and test change as a patch in ``eco/``, which ``make eco-sources`` applies to a copy.
2. ``make eco-plan`` synthesises the copy and lists the registers whose D inputs differ from the base
   netlist, each named as a set or a clear by one leaf. A change of any other kind stops the step, and
   ``eco/metal_eco.tcl`` needs a mapping for it.
3. ``make eco-final`` maps the plan onto the base's gates and the free spares, nearest and tightest
   first, routes the touched nets again from M2 upwards, and reports each bit's gates, distance and
   slack.
4. ``signoff run signoff/hallstatt_iso_eco.toml`` signs off the change, with ``[frozen]`` holding the
   base layers, placement, pins, outline and M1 to the base, and ``equiv`` comparing the netlist with
   the new RTL.

A spare register is clocked and on a chain, so a change that uses it reconnects D and its output, and
the chain keeps its length. The spare gates are ``dont_touch``, and a change clears the flag on the
gates it uses.

Status
------

The RTL at the current commit closes ``cand0``, ``cand1`` and ``tower`` in the cycle in which ``rst_n``
is low and resets the configuration to the planned physics setting. Its layout is run 51
(runs/31_spare_reach.rst): run 47's top through the route stage (runs/29_reset_port_close.rst) and the
current final stage, whose ECO builds the ``tower_ready`` gate again on the routed top and moves three
repair buffers within the spare clusters' reach. ``make signoff``, with the specification's lock beside
it, signs it off at both levels (SIGNOFF PASS for ``iso_tile`` and ``hallstatt_iso``) and passes every
project check: setup at SS +1.6 ps (``rst_n`` to ``cand0_ready``) and hold at FF +9.2 ps at the top,
flat timing +1.6 and +9.2 ps, the top's views at most +0.0 ps optimistic against flat timing. It is not
a release, since no ``make signoff`` from a clean clone built it; the released views and databases stay
release 1.1's, which transfer and drop an item at the first edge that samples ``rst_n`` low.

``rst_n`` now reaches ``cand0_ready``, ``cand1_ready`` and ``tower_ready`` in the cycle, and the top's
views carry that as a combinational arc from ``rst_n`` to each ready. Their clock-to-output arcs and
their checks on ``rst_n`` are timed without that path, and the arc itself over the slew at ``rst_n`` and
the load, late and early (``flow/scripts/view_tables.tcl``).

Release 1.2's base (run 42, runs/27_release_1_2_base_closed.rst, base revision ``bcdfd61``) closed with
SIGNOFF PASS at both levels, and its metal-only change (run 43) moved M1 by 42 via enclosure slivers.
Release 1.2 is not made: the current RTL carries its reset values, and the spare inventory above is that
of its base after the change. The next layout keeps the spare clusters, and its inventory is that of its
own base.

Release 1.1 is commit ``940c056``, built by run 39 (runs/24_release_1_1_signoff.rst), one ``make
signoff`` from a clean checkout with the specification's lock beside it. Both levels are signed off:
SIGNOFF PASS for ``iso_tile`` and ``hallstatt_iso`` in that run and again with ``signoff run --release``,
the lock check passing at both. The top's sign-off reads setup at SS +10.7 ps and hold at FF +10.2 ps in
both modes; flat timing reads +9.1 and +6.3 ps. Flat insertion is at most 530.8 ps at SS, with skew
67.5 ps at SS and 52.3 ps at FF over all 34,345 flops.

Both levels' views in run 39 read no more slack than flat timing beyond the 1.0 ps tolerance at any pin
or port, in any corner or mode (0.2 ps at worst into and out of the tiles, 0.1 ps at the top's ports).
The tables above are from that run. The earlier builds of release 1.1, runs 32 (``d352b88``) and 34
(``e7a07bd``), failed at the top on hold at FF and on setup at SS (runs/22_release_1_1.rst,
runs/23_eco_timing.rst). Release 1.0 (commit ``96b34f3``, run 27) stays buildable from its commit; its
views were optimistic at every port.
