Hallstatt-ISO design plan
=========================

Hallstatt-ISO computes track-pointed isolation sums for one phi sector of the
Level-1 correlator trigger. Each event it loads a map of 24 eta by 40 phi
towers (halo included) into twelve tiles of 8 eta by 10 phi towers, and then answers up
to 128 candidates on two lanes. A tile sums the Et and charged pT of its towers
that lie in the candidate's annulus. The top adds the partial sums, subtracts
the candidate's own pT and the pileup estimate, and compares the remainder with
a threshold scaled from the candidate's pT.

The block is hardened on ASAP7 at 1.12 GHz (0.892 ns) at SS, 0.63 V, 100 C. It
is built as twelve instances of one hardened tile (``iso_tile``) under a top
(``hallstatt_iso``). The targets are those of the Hallstatt-ISO statement of
work, Targets. What is seen at the ports (ports, packets, configuration, the
event sequence and reset) is specified in the Hallstatt-ISO interface notes, and is not
repeated here.

Tiles and map
-------------

Tile ``t`` holds eta band ``e = t div 4`` and phi block ``p = t mod 4``, so
``t = 4e + p``. The instances ``u_tile_0`` to ``u_tile_11`` are written out one
by one in the top, which keeps plain instance names through the flow.

The number of phi columns in a tile is the package constant ``TILE_PHI``. It
could be set from 6 to 10, and trial synthesis and placement set it at 10 (see
`Cells and area`_). A tile then holds 80 towers, the map is 24 by 40, and an
event takes 120 beats (12 x ``TILE_PHI``). The phi index is 6 bits wide, so
phi 0 to 39 lies on the map and 40 to 63 off it.

The radius registers are 4 bits wide, so a squared distance is at most 15 and
an annulus never reaches more than 3 towers from its centre (4 squared is
already 16). The 7 by 7 window then spans at most 2 tiles in eta (8 rows) and
at most 2 in phi for any tile of 6 columns or more. A candidate touches at most
2 by 2 tiles for any allowed ``TILE_PHI``, and the result never depends on the
tile size.

Units and pipeline
------------------

A candidate moves through the engine one edge a stage. Edge 0 is the edge that
accepts it into the lane register.

.. list-table::
   :header-rows: 1
   :widths: 6 50 20 24

   * - edge
     - stage
     - unit
     - place
   * - 0
     - candidate accepted into the lane register
     - ``iso_lane_input``
     - west end of the spine
   * - 1
     - decode (kind, tile window, 12-bit tile mask, offsets to each tile's
       origin)
     - ``iso_lane_input``
     - spine
   * - 2
     - issue (request, conflict, priority, credit) and the per-tile query
       registers
     - ``iso_issue``
     - spine, a register set opposite each tile column
   * - 3
     - tile query register
     - ``iso_tile``
     - tile
   * - 4
     - annulus mask, 80 bits
     - ``iso_annulus_mask``
     - tile
   * - 5
     - masked Et + pT, first third of the tree, count tree
     - ``iso_adder_tree``
     - tile
   * - 6
     - second third of the tree
     - ``iso_adder_tree``
     - tile
   * - 7
     - tile result register (17-bit sum, 6-bit count)
     - ``iso_adder_tree``
     - tile
   * - 8
     - gather registers, one set a tile
     - ``iso_gather``
     - spine, opposite each tile column
   * - 9
     - select the lane's tiles, four-way add of sums and counts
     - ``iso_gather``
     - spine centre
   * - 10
     - ``rho`` x count
     - ``iso_gather``
     - spine
   * - 11
     - subtract, clamp at zero, compare with the threshold
     - ``iso_gather``
     - spine
   * - 12
     - result register, shown on ``res*_valid`` (the FIFO is bypassed when
       empty)
     - ``iso_result_fifo``
     - east end of the spine

The tile's contract is fixed at five cycles: ``query_*`` driven in cycle n gives
``result_*`` in cycle n + 5, whatever the tile does inside. Mask and tree get
three stages so that the tree (about 1,450 ps of carry-save levels and final
adder at SS) closes on RVT cells.

The threshold (``alpha`` x pt) >> 7 is computed in each lane's sideband
pipeline. It runs beside the tiles with the same depth and carries id, pt and
the valid bit, so a candidate whose window touches no tile still leaves in
order with a sum computed from zero.

Other units are ``iso_sequencer`` (phases, beat count, drain), ``iso_config``
(pending and active registers), ``iso_tower_input`` (north port registers and
distribution), ``iso_reset_pipe`` and ``iso_clock_gate``. In the tile,
``iso_tower_store`` holds the tower registers with a clock gate a column.

Tower load in the tile
~~~~~~~~~~~~~~~~~~~~~~

The tile registers its load inputs on the free clock before the column clock
gates. These are ``load_valid`` and ``load_col``, stored as a one-hot column
select, and ``load_data``. The registered select drives the gate enables, and
the query register is ungated as well. The reason is that a clock gate's clock
pin sits near the root of its branch, about 180 ps ahead of the registers' mean
arrival. A port budget counts from that mean arrival, so a port that drove a
gate enable would lose those 180 ps, and the first routed tile missed setup on
the enables by 48 ps at SS.

A beat therefore reaches the tower registers one cycle later than first planned.
This only adds margin to the rule that LOAD starts once no issued query can
still read the towers.

Latency
~~~~~~~

The result register is loaded at edge 12 and the result is taken at edge 13
when ``res*_ready`` is high. The planned latency is therefore 13 cycles against
the specification's bound of 16. Closure may add up to three register stages
(repeaters on the spine hops), and no more. A stage added to the data path
is added to the sideband pipeline as well.

Issue and credits
~~~~~~~~~~~~~~~~~

A lane issues a candidate to all of its tiles in one cycle or not at all, and
requests issue only when it holds a decoded candidate and a credit. Two
requesting lanes issue together when their tile masks are disjoint. On a
conflict the lane with priority issues and priority passes to the other lane,
so a requesting lane waits at most one cycle for each conflict. Lane 0 has
priority after reset. Tiles and the gather path never stall.

A credit is taken at issue (edge 2) and returned when the result is popped. The
earliest pop is at edge 13, 11 cycles after issue, and the credit can be used
again one cycle later. At one result a cycle a lane therefore has 12 results in
flight, and 15 once the three spare stages are used. Each lane has 20
credits, one for each result slot (the result register and a 19-entry FIFO).
That leaves 5 in hand at full rate, and the FIFO cannot overflow however long
``res*_ready`` stays low.

Configuration
~~~~~~~~~~~~~

``iso_config`` keeps a pending and an active copy of the four registers. Each
pending register has a bit that records a lane-1 write in the current event. A
lane-0 write changes the pending value only while that bit is clear, and a
lane-1 write always changes it and sets the bit. This gives the acceptance-order
rule of the interface specification even when one lane decodes late behind its
own back-pressure.

The pending set is copied to the active set, and the lane-1 bits are cleared,
16 cycles after the engine leaves QUERY. The engine leaves QUERY after the
event's last issue, and a candidate leaves the gather arithmetic 9 cycles after
its issue (12 with the spare stages), so the last candidates of the event still
read the event's own ``rho`` and ``alpha``. LOAD lasts at least 120 cycles, and
the copy is complete long before the next QUERY.

Event time
----------

An event starts with 120 tower beats taken one a cycle. Without contention each
lane then issues one candidate a cycle, and the last result is taken about 16
cycles after the last issue slot (the 13-cycle latency and the change of
phase). With 64 candidates a lane that is about 120 + 64 + 16 = 200 cycles, and
the testbench measured 196.

Uniformly placed candidates share a tile in about a third of the pairs, so the
two lanes issue about 1.7 candidates a cycle and 128 candidates take about 75
cycles of queries. The workload reports its worst event, whose lanes need not
carry equal shares, and its first run measured about 214 cycles. In the worst
case every pair conflicts and the candidates issue one a cycle, which gives
about 120 + 128 + 16 = 264 cycles. All three lie well inside the 504-cycle
event slot.

The testbench's workload run prints the three figures (``latency_cycles``,
``event_cycles`` and ``clean_event_cycles``) that the sign-off goals read.

Stage budgets
-------------

The budgets start from the kit's SS figures for the cells at the ends of a path:

- SDFHx1 clock to QN, about 100 ps
- SDFHx1 setup, about 43 ps
- ICGx1 enable setup, 64 ps

To these come the specification's 27 ps of setup uncertainty and sign-off's 5%
derate, early and late, on data and clock. On the clock the derate counts only
where the launch and capture paths part, so it costs about 10% of the unshared
tree. Inside a tile
that is about 150 ps of the tile's own tree. Between levels the paths part where
the trunk branches in the spine, which leaves about 320 ps of each path unshared.
A clock gate's pin sees the clock about 50 ps before the registers behind it
(the gate and its small local tree). The enable budget below holds for an
enable launched by a register of the same level, and no port drives an enable
(see `Tower load in the tile`_).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ps
     - inside a tile
     - between levels
     - into a gate enable
   * - period
     - 892
     - 892
     - 892
   * - setup uncertainty
     - -27
     - -27
     - -27
   * - skew
     - -20
     - -60
     - -20
   * - setup of the capturing cell
     - -43
     - -43
     - -64
   * - gate clock ahead of its registers
     -
     -
     - -50
   * - clock derate (10% of 150 or 320 ps)
     - -15
     - -32
     - -15
   * - left for the launch
     - 787
     - 730
     - 716
   * - after 5% data derate (divided by 1.05)
     - 750
     - 695
     - 682
   * - clock to QN
     - -100
     - -100
     - -100
   * - **logic and wire**
     - **650**
     - **595**
     - **about 580**

The annulus mask fits one stage of 650 ps. The tree with its final adder takes
three on RVT, and ``rho`` x count has a stage of its own. Each spine hop (issue
to tile, tile to gather, north strip to spine) is one register-to-register wire
of up to about 200 um inside the 595 ps budget. A hop into or out of a tile is
shared between the levels as in `Tile ports`_.

Size and floorplan
------------------

Cells and area
~~~~~~~~~~~~~~

The statement of work estimates a tile at 24,000 cells, and ``TILE_PHI`` was
to be set so that the placed tile came nearest that figure. The tile was synthesized and
placed at 8 and at 10 (functional cells, taps left out).

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - ``TILE_PHI``
     - towers
     - synthesized
     - placed
   * - 8
     - 64
     - 14,341
     - about 14,600
   * - 10
     - 80
     - 17,858
     - 18,110, and 737 taps

The count grows about linearly with the towers, so 10 is the setting nearest
24,000. The estimate was not reached with ``TILE_PHI`` at its upper bound, and
nothing was padded to reach it. The sizes below are the measured ones.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - level
     - cells
     - main contents
   * - tile
     - about 18,000 to 20,000 (19,864 after the clock tree and 20,149 in the
       first routed run)
     - 1,600 tower flops, 170 load input flops, 80 distance and compare units,
       an 80-input tree of 11-bit values, the count tree, about 800 pipeline
       flops
   * - top
     - about 12,000 (11,987 in the first top placement, with the older tile)
     - two lane inputs, issue and 12 query register sets, gather and
       arithmetic, two result queues of 20 x 25 bits, tower input and
       distribution, about 3,600 flops
   * - total
     - about 250,000
     - 12 x 20,000 + 12,000

The first routed tile has a die of 68.256 by 68.310 um (core 66.096 by
66.150 um). Cells and taps fill 57% of the core after placement and 61% after
the clock tree and routing. The tile's floorplan script sizes the core for 60%
after repair, from the synthesized area with each flop at its scan size and
the 8% growth measured from the scan netlist to the repaired tree. The
tile's aspect is kept between 0.9 and 1.1.

Die
~~~

The top places two groups of 2 by 3 tiles, north and south of a horizontal
spine that runs the full width of the die. Physical column k (west to east)
holds eta band k, and physical row j (north to south) holds phi block j, so
``u_tile_t`` sits in column t div 4 and row t mod 4. Rows 0 and 1 are placed R0
and rows 2 and 3 MX, so that every tile's pin edge faces the spine. The die
shows the tower map turned by 90 degrees.

- Channels between tiles are 8 um planned and never more than the
  specification's 12 um. They carry wires and the repeaters of those wires
  (buffers and inverters, clock buffers included), and no logic. A hold
  buffer (``HB``) is a delay rather than a repeater, and is kept out as well.
  Only the two
  row channels, which run the die's full width between the outer and inner
  tile rows, have cell rows (4 um of rows inside a 2 um halo from each tile).
  The channels between tile columns and the edge margins hold no rows.
- The spine is at least 20 um high. The top's cells came to 2,130
  um\ :sup:`2` in the first top placement, or about 3,550 um\ :sup:`2` at 60%,
  which is 15 um over the die's width. The query, load and result buses of the
  six tile columns run along the spine and need more. The floorplan script
  takes the larger of 20 um and the cells' height, which came to 20.25 um on
  the row grid, and the first top global route had no overflow.
- A strip of at least 15 um along the north edge (17 um with its halo) holds
  the tower-load port registers and the buffers whose outputs cross the north
  group to the spine in one cycle.
- The outer tiles keep 8 um from the west, east and south edges.

The tiles sit on a pitch of the tile's width plus an 8 um channel. The top's
floorplan script derives the die from the tile's size as below, which for tiles
of 68.3 um gives about 237 by 334 um. Snapping each band to the row and site
grid adds under 1 um, and the measured die is in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - um
     - parts
     - for 68.3 um tiles
   * - width
     - 3 tiles, 2 channels and 2 edge margins of 8 um
     - 3 x 68.3 + 2 x 8 + 2 x 8 = 236.9
   * - height
     - north strip, 2 tile rows, channel, spine, 2 tile rows, channel, edge
       margin
     - 17 + 2 x 68.3 + 8 + 20.25 + 2 x 68.3 + 8 + 8 = 334.45

Pins
~~~~

- Top: candidates, ``rst_n``, ``scan_en`` and ``scan_in`` on the west edge,
  with ``clk_core`` on the west edge at the spine. From north to south the west
  edge holds ``cand0_data``, ``cand0_valid``, ``cand0_ready``, ``rst_n``,
  ``cand1_ready``, ``clk_core``, ``scan_en``, the other ``cand1`` pins and
  ``scan_in``, so both lane readys stand beside ``rst_n``. Tower load on the
  north edge. Results and ``scan_out`` on the east edge.
- Tile: all signal pins on the edge that faces the spine (the south edge before
  mirroring). The tile has about 220 signal pins (160 of them for the load
  data), one every 0.3 um of a 68 um edge, against an M5 track every 48 nm.
- Candidate pins sit at the west end of the spine and result pins at its east
  end, next to the units that take them.

Routing layers
~~~~~~~~~~~~~~

Tiles route signals on M1 to M6, and the top on M1 to M7. M8 and M9 carry power
only. The outer tile rows reach the spine on M7, over the inner tiles and
through the channels. Their query and gather registers sit in the spine opposite
their column, so their hops are a tile pitch (about 76 um) longer than the inner
tiles', up to about 200 um.

The tile's abstract covers M1 to M6 with one obstruction each, which stops short
of the tile's outline by the margin around its core: 0.277 um at the west and
east edges and 0.985 um at the north edge. The top closes those strips on the
same layers with obstructions of its own (``flow/hallstatt_iso/tile_edges.tcl``),
since a wire there runs beside the tile's obstruction without room for its
spacing. The tile's signal pins all lie on its south edge, within the
obstruction's span, and a strip that would cover one stops the floorplan.

Load buses
~~~~~~~~~~

The tower-load buses run from the band registers in the north strip to the
``load_*`` pins of the four tiles of their column, 164 wires a band (160 data
and four column-select). Each tile's ``load_valid`` comes from a register of its
own in the spine, 90 um at most from its pin, and is left to the repair. A tile's pins lie at the same x in every
row of a column, since mirroring moves them only in y, so each bit of a band
runs straight down its column on M7, over the tiles. The tiles block M1 to M6,
and M7 over a tile has about 950 free tracks between the top's straps, of
which one band needs 164. The global router models M7 over a tile as blocked,
so each part of a bus is given its guides straight down the column on M7
before detailed route (``flow/hallstatt_iso/bus_route.tcl``).

Over a tile M7 is the top's only layer, so a run there can't step sideways, and
the router can't part two runs that track assignment put on one track. Each run
is therefore given one gcell column of its own: its pin's, or the nearest with
room, in the order of the pins, where a column's room is half of its M7 tracks
that keep the 72 nm wide-metal spacing from the straps. A strap and its spacing
block 0.69 um, more than a gcell, so the columns under the straps hold no run;
191 of the 1,956 runs stand beside their pin's column, and step over on M6 at
the tile's edge.

A bus is repeated in each band of rows it crosses, directly under its wire: the
north row channel, a 2.16 um band on the spine's centre line, and the south row
channel. Each part then spans one tile row and its pins, 75 to 90 um. The
floorplan script writes the three bands, and the placement hook
(``flow/hallstatt_iso/repeaters.tcl``) cuts each bus net at every band between
its driver and its southernmost pin, before the first repair.

The spacing follows from the wire RC at SS. M7 has 12.5 ohm and 0.147 fF a
micron, so a part of 85 um is 1.07 kOhm and 12.5 fF. With a tile pin (1.47 fF)
and the next repeater's input (0.95 fF) the load is about 15 fF. A ``BUFx4f``
(RVT) drives that in 56 ps at SS with a 59 ps output slew, and the wire adds
about 9 ps (Elmore), so each part costs about 65 ps and every tile pin sees
under 100 ps of slew, against the library's 320 ps. Three repeaters bring a bit
from the strip to the southern tile row in about 200 ps after its register's
output. Left unrepeated, the same 250 um of M7 with four pins (42 fF) would give
about 180 ps of slew at the driver alone, and on M2 or M3, where the router put
the buses in the first full pass, 455 ps.

Clocking
--------

There is one clock, ``clk_core``. The specification caps insertion at 595 ps
from the clock pin to any flop, tiles included, with skew within 100 ps. The plan is
450 ps at SS at each flop and skew under 60 ps, which leaves 145 ps of the cap
for repair and derate.

- A tile's own tree was expected at 180 to 230 ps from its clock pin. The
  signed-off tile's Liberty gives 226 to 277 ps at SS, and flat timing puts its
  registers about 224 ps after the pin.
- A buffer at the west pin drives a trunk along the spine to two branch
  buffers at its centre, one for the top's registers and gates and one for the
  tiles. The tile branch is built by script. A column buffer in the spine feeds
  one BUFx12f a tile at the spine's edge, below that tile's clock pin.
- The outer tiles' pins face the row channels, 80 um from their drivers. Their
  nets are guided onto M7 straight over the inner tile, because the global
  router took them around it on M4 to M6 and they came 60 to 100 ps late.
- The top's branch is built by the tree builder. A clock gate whose registers
  lie in the other cell band is moved or copied there, and every gate is an
  ICGx4 that drives its own subtree. Clock nets are routed on M4 and up; in the
  nets that drive only buffers and gates, every straight run of 40 um or more on
  M4 or M5 is guided two layers up, onto M6 or M7, before detailed route.
- The top's register leaves are clustered by location, with a diameter of at
  most 40 um, and the tree builder places each leaf's driver at its cluster's
  centre. A leaf of 40 registers (0.45 fF of clock pin each) with about 80 um of
  wire carries some 32 fF, which a ``BUFx12f`` drives with a 48 ps edge at SS.
  The farthest register then lies at most 20 um from the driver, and the wire
  adds about 13 ps, so the leaf reads about 60 ps at SS and 49 ps at TT,
  against the limit of 60 ps at TT. Run 19's leaf 10 spanned 71 um from a
  driver at one end and read 110.8 ps at SS (89.3 ps at TT).
- After the tree, registers that share a net with buffers or gates get a leaf
  buffer of their own. Step buffers then go ahead of every early leaf buffer and
  tile driver until their registers sit within half a step (about 15 ps) of a
  common target, the top's 90th percentile at SS.
- Clock gates are instances of ``iso_clock_gate`` only, which wraps the kit's
  ICGx1 with its test enable on ``scan_en`` (the top's flow resizes them). They
  sit on the tower columns (10 a tile, 160 flops each), on the data registers of
  each pipeline stage (enabled by valid), on the configuration registers and on
  the FIFO entries. Control flops, the tile's query register and its load input
  stage run on the free clock. The top's port registers (the lane skid entries
  and the north strip register) load through a flop enable on the free clock,
  because their enables come from ``cand*_valid`` and ``tower_valid``, and a
  gate there missed setup by 54 ps at the top's first global route.

The flow's SDC leaves ``scan_en`` free, because OpenSTA passes no edge through an
ICG whose test enable is held at 1, and shift paths behind gates would then get
no hold repair. Only sign-off's modes hold ``scan_en``, at 0 in ``func`` and at 1
in ``shift``.

Sign-off's clock figures count the registers of one level only. The project's
flat timing script therefore measures insertion and skew across both levels at
SS and FF, and ``make signoff`` fails on a miss. The measured insertion and skew
of each level go into the README's table of targets.

Port budgets
------------

The specification's port budgets count from the mean clock arrival at the
block's registers. The neighbouring blocks' registers are clocked at their own
insertion, which matches ours, so a budget is not referred to the clock pin.
Every input and output delay is set through the sign-off tool's
``at_mean_arrival``, which refers it to the mean arrival after the tree, in the
flow and in sign-off alike.

The inside share is what is left for the pin, buffers, wire and (for handshake
inputs) one level of logic. For an input it is (892 - budget - 27 - 43) / 1.05,
and for an output (892 - budget - 27) / 1.05 - 100.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - ports
     - edge
     - budget
     - inside share
   * - ``cand*_valid``, ``cand*_data`` (in)
     - west
     - 400 ps
     - 402 ps
   * - ``cand*_ready`` (out)
     - west
     - 400 ps
     - 343 ps
   * - ``tower_valid``, ``tower_data`` (in)
     - north
     - 315 ps
     - 483 ps
   * - ``tower_ready`` (out)
     - north
     - 315 ps
     - 424 ps
   * - ``res*_ready`` (in)
     - east
     - 360 ps
     - 440 ps
   * - ``res*_valid``, ``res*_data`` (out)
     - east
     - 360 ps
     - 381 ps
   * - ``rst_n``, ``scan_en``, ``scan_in`` (in)
     - west
     - 400 ps
     - 402 ps
   * - ``scan_out`` (out)
     - east
     - 400 ps
     - 343 ps

All ports have 3 ns in ``shift``. The return signal of each interface carries
the same budget as its data because it crosses the same distance. A port
register that is clocked away from the mean loses its offset from these shares,
and sign-off's clocks check keeps that offset small.

The path from ``rst_n`` to ``cand*_ready`` and ``tower_ready`` goes through the
block in one cycle, between two port budgets, so it has only the short share
derived in the Hallstatt-ISO interface notes, Timing at the ports. A buffer, an
AND2 and a buffer take 62 ps of the lanes' 65 ps at SS even in SLVT and without
wire, so the three gates are built again after global placement
(``flow/hallstatt_iso/port_close.tcl``) from quicker SLVT parts, since a port
may meet only buffers and inverters:

- one inverter on the ``rst_n`` pin, shared by the three ports, and one small
  buffer that feeds the rest of the ``rst_n`` fanout, so that the pin sees two
  loads (each fF there costs the lanes about 3 ps);
- for each port a NOR2 of the inverted ``rst_n`` and the ready flop's QN, and a
  buffer onto the port;
- the lanes' NOR2 and buffer at their pins beside ``rst_n``, and the tower's at
  the tower pin, with the wire from the inverter buffered by repair.

The tower's gate is built again on the routed, filled top by the final stage
(``flow/hallstatt_iso/port_eco.tcl`` and ``tower_gate.tcl``), because the
placed form, with its wire north half on M3, missed its 150 ps by 11.2 ps once
routed. The branch leaves the small buffer on ``rst_n``, where ``rst_n`` is
still high-true, through an INVx6 and an INVx13 in the west column's row
channel, to a NAND2x2 with the ready flop's Q and an INVx6 onto the pin. The
two long runs of the wire are guided onto M7, only the nets at the changed
cells are routed again, and the buffers of the ``rst_n`` fan-out behind the
small buffer take SLVT in place, since the new driver loads that buffer. The
lanes' inverter loses the old branch's load.

In the RTL the lanes' push and the tower take are formed from the gated ready,
so the engine takes the transfers seen at the port and no others. The strip's
data registers load on the take without ``rst_n`` (``tower_load``), because
``rst_n`` could not reach their enables across the die within its budget. They
have no valid bit of their own, and a word loaded at an edge that samples
``rst_n`` low is never taken by a tile. The tower's tile and band valid bits sit
in the spine beside the beat counters, and the gates that serve only them are
placed with them, so the take crosses the die once.

Tile ports
~~~~~~~~~~

The tile's port budgets are the project's, and the specification does not fix them.
A hop between the levels has 595 ps of logic and wire. The tile takes 200 ps,
because its farthest register lies about 100 um from the pin edge, and the top
takes 395 ps for up to 200 um of spine. The delays count from the mean arrival,
as the top's do, and include the top's 100 ps clock to output, 43 ps of setup,
the 5% derate and 60 ps of skew between the levels.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - ports
     - ``func``, max
     - ``func``, min
     - ``shift``
   * - inputs (query, load, configuration, ``rst_n``, ``scan_en``,
       ``scan_in``)
     - (100 + 395) x 1.05 + 60 = 580 ps
     - 0
     - 3 ns
   * - outputs (result, ``scan_out``)
     - 395 x 1.05 + 43 + 60 = 518, set to 520 ps
     - 0
     - 3 ns

Power grid and IR drop
----------------------

The specification allows 3% of static IR drop at every cell. The drops of the
two levels add, so it is shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - level
     - grid
     - drop
   * - tile
     - M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps
     - at most 1.0%
   * - top
     - rails and M5/M6 straps in the spine and strip, M7 straps over everything
       (joining the tiles' M6 pins), M8 and M9 mesh
     - at most 2.0%

The block is fed at the chip's bumps on M9, one a rail every 50 um, staggered
between the rails. Each bump's pad area on the M9 straps is named as a power
source in the top's sign-off configuration, because a single source point a bump
reads the drop far worse than a pad that feeds the strap over its width. The
strap widths are set from the power density of the first placement, which the
runs table gives.

Scan
----

Every flop becomes an SDFHx1 scan flop. Synthesis keeps DFFHQx4, which has no
scan twin, out of the mapping, and the project's own script on the database swaps each
flop for SDFHx1 after floorplan. All resets are synchronous, so no flop needs a
scan cell with an asynchronous reset. The chains are stitched by location after
global placement.

- A tile has 4 chains, about 640 flops each.
- The top has 8 chains from ``scan_in`` to ``scan_out``. Each takes its share of
  the top's flops (about 450) and six tile chains.

SDFHx1 has only QN, and the data inverts at each flop along a chain. The scan
ports are declared in the RTL at both levels with ``scan_out`` tied low, and
are listed as inserted in the sign-off configurations. At the top, each chain
reaches its ``scan_out`` port through an AND with ``scan_en``, which keeps the
port low in functional mode. Shift runs at 100 MHz.
The project's scan shift simulation flushes all chains on the final netlist.

Spare cells
-----------

Both levels carry spare cells in their base, so that a late logic change can
be made in metal alone once the base layers are fixed. The top's spares serve
the change of release 1.2 (see `Metal-only changes`_) and later ones, and the
tile's serve later ones only.

A cluster holds the kinds that small changes use most. They are RVT cells at
the smallest size the flow allows, because the flow's dont-use list bars the
``*xp*`` and ``*x1p*`` sizes. The kit has no 2:1 multiplexer, so an AO22 with
an inverter stands in for one.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - cell
     - a cluster
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - ``INVx1``
     - 2
   * - ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
       ``XOR2x1``, ``BUFx2``
     - 1 each
   * - ``SDFHx1``, the level's own scan register
     - 1
   * - ``TIELOx1``, one for each 12 of the cluster's 32 inputs
     - 3

That makes 16 spare cells a cluster, or 19 with its ties.

.. list-table::
   :header-rows: 1
   :widths: 10 12 52 13 13

   * - level
     - clusters
     - placed
     - spare cells
     - ties
   * - top
     - 14
     - 6 on the spine's mid-line and 6 on the north strip's, evenly along the
       extent of the band's logic, and 2 at the configuration registers, one at
       the centroid of those in each half of their extent from west to east
     - 224
     - 42
   * - tile
     - 12
     - a 3 by 3 grid over the core, and 3 at the centroids of the logic that
       feeds the annulus mask's and the adder tree's registers (traced back to
       the nearest registers), taken in three strips of equal width
     - 192
     - 36

Every logic cell of the top must have a cluster within 25 um. A cluster on the
mid-line of a band of height h reaches the band's edge half-way to the next
cluster at 22 um when the clusters are 2 sqrt(22\ :sup:`2` - (h/2)\ :sup:`2`)
apart, and the 3 um left over is room for legalization. The spine's 16.25 um
of rows (20.25 um less a 2 um halo on each side) give a pitch of about 41 um,
and the strip's 15 um about 41.4 um, so 6 clusters cover each band over the
die's 240.2 um. The two clusters at the
configuration registers give each of them two clusters within 25 um.

A spare is named ``spare_<group>_<index>_<kind>_<n>``, for example
``spare_spine_3_nand2_1``, ``spare_config_0_register`` or
``spare_grid_12_tie_0``. The groups are ``spine``, ``strip`` and ``config`` at
the top, and ``grid`` and ``logic`` in the tile, where a grid cluster's index
is its row and column. Reports and the ECO find the spares by these names.

Each level's ``spares.tcl`` inserts the clusters in ``POST_GLOBAL_PLACE_TCL``,
after global placement and before the scan chains are stitched, and detailed
placement puts them on legal sites. The top's clusters lie in the spine and the
strip only, and none lies in a row channel. They are spread over the extent of
the logic at global placement, and repair in the later stages can put a buffer
beyond it. The top's final stage therefore moves every cell of the spine and
the strip that lies more than 25 um from a cluster's centre to 23 um from the
nearest one, and legalizes and routes it with the port ECO's cells
(``flow/hallstatt_iso/spare_reach.tcl``); the stage fails if a moved cell is
still beyond 25 um after legalization.

- Gate inputs and the register's D are tied to the cluster's TIELO cells, and
  gate outputs are left open.
- Gates and ties are dont_touch, so that repair leaves them. The flag is set
  after the supplies are connected, because ``global_connect`` skips a
  dont_touch cell.
- The register is clocked from ``clk_core``, the free clock, so the tree
  builder puts it on a leaf. It takes ``scan_en`` and is stitched into a chain
  like every register, so full scan, the clock-tree figures and the chain
  lengths count it. A change that uses it reconnects only D and its output.
  It is not dont_touch, because the tree builder stops on a dont_touch
  register.

``scripts/check_floorplan.py`` holds the spares to this plan on
``3_place.odb`` and on the final database:

- every cell but fill, taps, ties, spares and the channels' repeaters has a
  cluster within 25 um, and the worst distance is reported
- each configuration register (``u_config.*``) has two clusters within 25 um
- each cluster holds the kinds and counts above
- every spare gate has its inputs on a spare tie and its output open, and is
  dont_touch
- no spare and no hold buffer (``HB``) lies in a channel, which holds
  repeaters (``BUF`` and ``INV``) only

The checks must fail on broken copies of a placed database.
``tests/faults/break_spares.py`` removes a cluster, unties an input or connects
an output, and ``tests/faults/plant_channel_cell.py`` plants a hold buffer or a
spare buffer in a row channel.

The spares cost area only. The tile's utilization after placement is about
57.2% (about 57% in release 1.1), and the top's 266 added cells are about 2.4%
of its own cells.

Vt mix and synthesis
--------------------

The specification asks for SLVT at most 25% and RVT at least 30% of the
functional cells of each level (taps, fill and decap not counted). Synthesis
maps to RVT and LVT, with RVT first so that flops and clock buffers are RVT.
SLVT is left to repair. A recovery step on the routed database then moves cells
back to RVT wherever slack allows, and the design is timed again. The plan is RVT
at 40% or more and SLVT under 15% at both levels. The tile's tree, which holds
most of its logic, is budgeted on RVT.

The synthesis settings were chosen by trial synthesis of the tile at
``TILE_PHI`` 8. With the platform's stock adder map the kit's full adders formed
ripple chains in the tree.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - adder map
     - ABC script
     - worst slack at synthesis, SS
     - cells
   * - stock
     - speed
     - -647 ps
     - 8,171
   * - empty
     - speed
     - -33 ps
     - 9,655
   * - empty, without ``-noabc``
     - speed
     - -87 ps
     - 9,374
   * - empty, with ``-noabc``
     - ``ABC_AREA=1``
     - +117 ps
     - 14,341

The last setting was adopted. It costs about 20% of area, and the tree stages
start placement with margin.

Reset
-----

``rst_n`` is synchronous and active low. It is sampled at the west edge and
passed through ``iso_reset_pipe``, three registers deep, to the spine and the
tiles. It also goes unregistered, buffered across the die inside its 400 ps
budget, to the ready flops of the lanes and the tower port and to the flops
that drive ``res0_valid`` and ``res1_valid``, which all clear at the first edge
that samples ``rst_n`` low. ``cand0_ready``, ``cand1_ready`` and
``tower_ready`` are their ready flops ANDed with ``rst_n``, so these ports are
closed in every cycle in which ``rst_n`` is low and no packet or beat
transfers at an edge that samples it low. A result can still be taken at the
first such edge. It has then reached the sorter and the engine forgets it, so
nothing is lost. Every port stays closed until the last stage has been
released. Control and valid flops have a synchronous reset. Tower, pipeline
data and FIFO storage have none, since a clear valid bit makes their contents
irrelevant.

The minimum length follows from the distribution depth and what it must clear.

- Edge 0 is the first edge that samples ``rst_n`` low. The lanes and the tower
  port are closed in the cycle before it, and the ready and result valid flops
  clear at it.
- The third stage is low after edge 2, and the control and valid flops in the
  spine and the tiles clear at edge 3. One edge at the last stage empties the
  pipelines, queues and credit counts, so 4 edges suffice for the planned depth.
- The reset stages run along the spine beside the query and gather hops. If
  closure adds its three spare stages there, the reset path takes them too,
  which makes 7 edges.

The specification's minimum is 8 edges with ``rst_n`` low, one over that count.

RTL freeze
----------

The RTL is frozen at commit ``16fabf6``, the last change to ``rtl/`` (the port
registers load through flop enables). The routed runs of both levels and the
coverage of the bench (100% of lines and branches at both levels) called for no
further change. A later RTL change needs a reason from a report, a review or a
failing test, and CI runs the bench, coverage and mutants on every landing.

Metal-only changes
------------------

Once the block has gone to the chip team its base layers are fixed, and a late
logic change must be made in metal alone. Release 1.2 was to be a new base with
the spares, closed at both levels, together with its first metal-only change.
The change gives the configuration registers the planned physics setting as
their reset values, so that a reset during a run no longer leaves the engine on
a test setting. The method below ran on that base at ``f8b67a9``, whose
makefile includes ``eco/eco.mk``. The current RTL carries the new reset values
itself, so the current makefile leaves those targets out, and the next
metal-only change starts from the next signed-off base.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - register
     - release 1.1 reset
     - release 1.2 reset
     - changed bits
   * - ``inner_r2``
     - 1
     - 1
     -
   * - ``outer_r2``
     - 9
     - 10
     - 0 (1 to 0), 1 (0 to 1)
   * - ``rho``
     - 0
     - 6
     - 1, 2 (0 to 1)
   * - ``alpha``
     - 32
     - 26
     - 5 (1 to 0), 4, 3, 1 (0 to 1)

The change touches the pending and active registers of ``iso_config`` at the
top, 8 reset bits in each set. The tiles take their radii from the top and do
not change. Ports, latency, event time and the function for a written
configuration stay as they are.

The base
~~~~~~~~

The base is the closed database of both levels at a committed revision, and
release 1.2's base replaces release 1.1's masks. Its manifest, written by
``scripts/base_manifest.py`` and committed as ``base/manifest.json``, holds:

- the tool versions
- a digest of every placed cell (name, master, location, orientation) of each
  level
- a digest of each GDS layer of the top up to and including M1, and of every
  layer of the tile, which the change leaves whole

``make signoff`` rebuilds the base from its revision and compares it with the
manifest before the ECO, and fails on a difference. The ECO's metal then lands
on the cells that were handed off.

Only wires and vias from V1 and M2 upwards change. No cell is added, removed,
moved or resized. Spares change connection, and a gate that the patch no longer
uses keeps its place with its inputs tied.

The patch
~~~~~~~~~

The base's RTL and scripts stay as they are, so that make rebuilds the base.
The change to the RTL and its tests is kept as a patch in ``eco/``, which make
applies to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/``
(``make eco-sources``). The patched RTL is synthesised with the base's
synthesis settings (``make eco-synth``).

``scripts/eco_plan.py`` finds the registers whose D inputs differ between the
base netlist and the new one, with registers matched by name. It simulates
both cones bit-parallel, first on random values of their leaves and then, for
a register that differs, over every combination of them, and names each change
as a set (new D is the old D OR a leaf) or a clear (new D is the old D AND the
leaf's inverse). A change it cannot name fails the step. The plan is a list of
registers, each with its kind and leaf.

``eco/metal_eco.tcl`` then maps the plan onto the base's own gates and the
spare kinds at hand, rather than taking the new netlist's cells over one for
one. The kit has no flop with a synchronous set, so each reset value is a gate
before D.

- Where two bits of one register swap their reset values (``outer_r2`` bits 0
  and 1, ``alpha`` bits 5 and 4), the base's own reset gates of the two bits
  are exchanged in metal where each bit's D comes from a two-input gate of its
  data and the reset alone. That holds in the active set, a NAND2 with
  ``pipe_rst_n`` for a bit reset to 1 and a NOR2 with the active reset for a bit
  reset to 0. In the pending set synthesis merged the reset into the data
  gates, so those bits take a spare each.
- A set (0 to 1) is the old D OR the active reset (``pipe_rst_n`` low), from one
  spare OR2, an AO22 (A1 and A2 on the old D, B1 and B2 on the active reset),
  or a NAND2 with an INV.
- A clear (1 to 0) is the old D AND ``pipe_rst_n``, from a spare AND2 or a NOR2
  with an INV.

The change was planned to use 4 spares in the active set and 8 in the pending
set. On the closed base (run 43) only ``outer_r2``'s pair met the rule for an
exchange (which condition ``alpha``'s bits 5 and 4 miss was not traced), so 6
bits of the active set and 8 of the pending set took 18 spare gates, 4 of them
inverters before a NAND2.
The bits with the least setup slack in the base choose first, each the nearest
cluster that holds a way. Three path groups set that slack:

- the reset pipeline (``pipe_rst_n`` from ``u_reset_pipe``) into both sets
- the lanes' decoded configuration writes into the pending set
- the pending set into the active set

Only the nets whose pins changed lose their wires, and they are routed again
incrementally, from M2 upwards, to zero violations. A metal-only change cannot
add diodes, so an antenna violation fails the step. The script reports each
changed bit with its gates, the distance to them and the slack in the base,
and ``eco/eco_slack.tcl`` reports each bit's setup slack at SS after the change
for each of the three path groups.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

The change has its own sign-off configuration, ``signoff/hallstatt_iso_eco.toml``,
with the top's limits and the base's modes, macros and scan settings.

- ``[frozen]`` compares the final layout with the base's final database
  (``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``, and
  layer M1). Its goals hold cells added, removed, resized and moved to none.
  Sign-off counts every V1 via as a change of M1, since a via's lower
  enclosure is drawn on M1, so ``layer/M1`` fails for any change that connects
  a pin anew; it is a ``tool:`` row of ``signoff/pending``. In its place
  ``scripts/m1_mask.py`` compares the M1 of the changed GDS, merged over the
  whole die, with the base's, and ``make signoff`` runs it and a copy of the
  base with one M1 sliver added, which must fail. A V1 via whose enclosure
  stands beyond the end of a pin changes that mask, so the change's route must
  keep the base's vias and put new ones inside pins; run 43's route does not
  (runs/28_release_1_2_metal_eco.rst).
- The tile is not changed, so its final database is its base. Sign-off's
  ``[frozen]`` refuses a start that is the final layout itself ("frozen.start is
  the final layout itself"), so ``signoff/iso_tile.toml`` has no ``[frozen]``
  section; the manifest's digest of every cell and every layer of the tile
  holds it instead.
- Sign-off's ``equiv`` check compares the ECO'd netlist with the new RTL's
  synthesis, with the tiles as black boxes and scan held off. The same check
  against the base netlist must fail, and is run once and recorded.
- The bench, coverage and mutants run on the patched copy (``eco/design.json``).
- ``make signoff`` builds the base, checks it against the manifest, applies the
  ECO and signs off both levels. Timing, IR drop, Vt mix, insertion and skew
  must stay within the targets, and their movement against the base is stated.

Known risks
-----------

- The spine broadcasts queries to twelve tiles and gathers their sums. Its fanout
  and wire length will set the period, so each tile has its own query and gather
  register sets opposite its column, and each hop is one cycle.
- The annulus mask and adder tree crowd each tile. The tile's
  congestion is judged at its first global route, before the top.
- The latency bound leaves three spare stages, which closure may spend on the
  spine and nowhere else.
- The insertion cap leaves the top's tree little depth. The tree builder
  balances gated branches against free ones only coarsely, so the flow balances
  leaves itself and skew is checked flat after each tree.
- Moving cells off SLVT reopens paths that closed on leakier cells. Vt recovery
  runs on the routed database, and the result is timed again.
