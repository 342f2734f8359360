Run 25: the top's clock tree by band
====================================

Run 25 is a trial of the top's clock tree stage and global route alone, on run 24's placement
(``3_place.odb`` and the tile's views of run 24, copied with their stamps, so that make went on from
the clock tree stage), 14 threads. It asks why run 24's result-buffer registers came late, and with them
most of the top's open items: setup at SS at the result buffers' clock gates, hold at FF into their
occupancy registers, port skew at every corner, and flat insertion and skew.

What run 24's tree did
----------------------

The tree builder splits each net it builds into clock gates ("macros") and registers, and builds the
registers' tree from their centroid:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core_top" for macros has 97 sinks.
   [INFO CTS-0011]  Clock net "clk_core_top_regs" for registers has 569 sinks.

The 569 registers are the top's ungated ones in both cell bands, and most of them are in the north
strip, so the register tree's root ``clkbuf_0_clk_core_top_regs`` sat at (113.0, 324.8) um, in the strip.
The spine's ungated registers, among them the result buffers' occupancy, select and credit registers,
took their clock up to the strip and back down: ``clkbuf_regs_0_clk_core`` in the spine at y 172.5, the
root in the strip, ``clkbuf_1_1__f_clk_core_top_regs`` at (164.3, 325.1), then the resizer's
``wire5398`` back in the spine at (166.5, 172.8), and the leaf at (206.2, 165.8). Sign-off's worst hold
path at FF (-26.9 ps, ``res0_ready`` into ``u_result_fifo_0.occupancy[3]``) reads 79.7 ps on the root
and 113.3 ps on ``wire5398`` in its capture clock, and its register came 105 ps after the registers'
mean at FF. The leaf with the worst clock slew at TT (96.5 ps, ``u_sideband_1.out_valid``) hangs from
the same branch.

Fix
---

``flow/hallstatt_iso/pre_cts.tcl`` now gives each band a branch of its own, each rooted in its band at
its sinks' mean x: ``clk_core_top`` (the spine, 494 sinks) and ``clk_core_strip`` (the strip, 172 sinks),
both on the trunk. With the spine's registers in a tree of their own, the builder's sink clustering did
not hold its diameter in a band 240 um long and 20 um high. In a first try, two leaves of 40 registers
spanned 168 and 166 um (``clknet_leaf_6_clk_core_top_regs``: x 41 to 209 um), and their registers read
up to 132 ps of clock slew at SS on placement parasitics. So the registers that a branch clocks directly
are grouped in ``pre_cts.tcl`` itself, in order along the band, into leaves of at most 32 registers over
at most 32 um, each with its buffer at the leaf's centre:

.. code-block:: text

   [INFO FLW-9126] Register leaves of clk_core_top: 14 for 401 registers
   [INFO FLW-9126] Register leaves of clk_core_strip: 7 for 168 registers

``flow/hallstatt_iso/tile_clock.tcl`` then raises a clock gate whose registers are all more than a step
early by a step buffer ahead of its clock input, before the leaves get theirs. That takes one buffer
where each leaf below the gate took its own, and it clocks the gate later, which the setup of its
enable needs (run 24's worst setup path ended on a result-buffer gate clocked 180 ps before the
registers' mean):

.. code-block:: text

   [INFO FLW-9127] Top registers 452 to 571 ps, tile registers up to 532 ps, 374 groups, target 552 ps
   [INFO FLW-9139] Step buffers ahead of clock gates: 24
   [INFO FLW-9128] After 284 step buffers: top registers 536 to 575 ps, tile pins 275 to 291 ps

Run 24's lines were ``Top registers 498 to 612 ps ... target 583 ps`` and ``After 431 step buffers: top
registers 568 to 611 ps, tile pins 305 to 321 ps``.

Before and after
----------------

The flow's own lines, and for the rows marked (a), an OpenROAD session on each stage's database with
the flow's constraints and placement parasitics, clock wires at M5's RC as the clock tree stage counts
them (SS: late arrivals; FF: early arrivals, with the 5% derates). That session is not in the project.

.. list-table::
   :header-rows: 1

   * - run 24's placement, through the clock tree stage
     - run 24
     - run 25
   * - top registers at SS (a): min, mean, max
     - 568.3, 587.9, 611.4 ps
     - 536.3, 557.8, 577.6 ps
   * - top registers at FF, early (a)
     - 274.5, 296.7, 338.9 ps
     - 262.9, 279.3, 304.8 ps
   * - result buffers' registers outside the entries at SS (a)
     - 578.6 to 611.4 ps
     - 537.0 to 575.7 ps
   * - worst clock slew at a register, SS (a)
     - 66.9 ps
     - 35.8 ps
   * - leaves of registers wider than 40 um (x plus y span)
     - 11 (widest 127.6 um)
     - 4 (widest 69.4 um, a net of two strip gates)
   * - step buffers
     - 431
     - 284 (24 of them ahead of gates)
   * - tile clock pins at SS
     - 305 to 321 ps
     - 275 to 291 ps
   * - hold buffers after the clock tree stage / after global route
     - 5,828 / 7,946
     - 4,265 / 4,442
   * - global route overflow
     - 0
     - 0
   * - setup after global route's repair (flow, SS)
     - -74.4 ps at 39 endpoints (``u_result_fifo_1`` gate enables)
     - +0.69 ps
   * - hold before global route's repair
     - -98.2 ps
     - -8.7 ps
   * - instances after global route
     - 25,449
     - 21,792

The strip's registers now come last at FF (``u_tower_input`` band registers, 25 ps after the mean),
since their clock crosses 160 um of wire from the spine and wire delay shrinks less than cell delay
from SS to FF; the steps balance the tree at SS only.

The detailed route did not start: the outer tiles' clock guide (``tile_clock_route.tcl``) looked for
the global route's vertical guide at the tile's pin on M5, and the router had left ``u_tile_7_clock``
on M3 there:

.. code-block:: text

   [ERROR FLW-9131] No pin or driver guide on u_tile_7_clock

The script now takes the pin's vertical guide on M3 to M5 (and checks that it covers the pin in x as
well as y); it becomes the run's M5 guide as before. The trial was not taken further: the closing run
(record 18) repeats these stages from a clean checkout of ``fb25c61``.

The channel check
-----------------

Run 24's final floorplan check failed on three ``HB4xp67`` cells that the ECO's hold repair left in the
south row channel's repeater rows, on tile input nets. The ECO's legalizer does not heed the channels'
exclusive region, and a trial on run 24's routed database showed that it does not heed a placement
blockage either: a hold buffer planted at (211.4, 80.2) um with every other cell locked and the row
channels blocked was moved to (59.9, 81.1) um, still in the channel. A hold buffer is a buffer of its
wire (``Y = A``), which the plan admits in a channel, so ``scripts/check_floorplan.py`` now counts the
library's ``HB`` cells with the buffers and inverters, and the plan (Floorplan) says so. It still fails
on a logic cell (the planted fault of ``make signoff``).
