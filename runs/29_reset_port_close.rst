Runs 45 to 47: the input ports closed by rst_n, laid out anew
===============================================================

The RTL of ``1d3fa41`` closes ``cand0``, ``cand1`` and ``tower`` in the cycle in which ``rst_n`` is low:
each ready is its flop AND ``rst_n``, and the lanes' push and the tower take use the gated ready. Until then
a packet, configuration write, end-of-event packet or beat offered in that cycle transferred at the first
edge that samples ``rst_n`` low and was dropped by the registered reset. The same commit's parent,
``e137f0c``, puts the planned reset values (``inner_r2`` 1, ``outer_r2`` 10, ``rho`` 6, ``alpha`` 26)
into the RTL. The layout is built anew from that RTL, since no database of release 1.2's base was left on
this machine, and the metal-only change of the base is no longer needed.

The bench's new run ``test=reset_edge`` failed on the RTL before the change with 17 errors (one handshake
each on ``tower``, ``cand0`` and ``cand1`` at the first reset edge) and passes on the new RTL. Function
checks of ``1d3fa41``, from a clean clone under ``env -i`` (``make test``, 6 threads, 1,059 s):
21 of 21 steps, bench 9 of 9 runs, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 (the
two survivors that ``tests/formal/`` proves harmless).

Run 45: the tile
----------------

The tile's RTL and flow are unchanged, and ``make handoff-tile-database NUM_CORES=8`` (22 min) rebuilt it
from a clean build. ``scripts/base_manifest.py check`` finds every placed cell and every GDS layer of it
equal to release 1.2's base tile (run 40) in ``base/manifest.json``.

The path from rst_n to the readys
---------------------------------

Between the specification's budgets (400 ps on ``rst_n`` and on ``cand*_ready``, 315 ps on
``tower_ready``) the path inside the block has 892 - 400 - 400 - 27 = 65 ps to a lane's ready and 150 ps to
the tower's, with the 5% late derate on it. A lone chain timed at SS with the SDC's driver and load:

.. list-table::
   :header-rows: 1

   * - chain, no wire
     - slack
   * - BUFx4, AND2x2, BUFx4 (RVT)
     - -63.4 ps
   * - the same in SLVT
     - -16.2 ps
   * - BUFx2, AND2x2, BUFx12f (SLVT)
     - +2.8 ps
   * - INVx2, NOR2x1, BUFx12f (SLVT)
     - +15.4 ps
   * - INVx3, NOR2x1, BUFx6f (SLVT), with the other lane's NOR2 and one BUFx2 as further loads
     - +5.0 ps

A port may meet only buffers and inverters (sign-off's ``electrical`` item), so the gate cannot be one
cell. ``flow/hallstatt_iso/port_close.tcl`` builds the three gates after global placement from the last
row's parts: one inverter on the ``rst_n`` pin for all three, a NOR2 with each ready flop's QN, and a buffer
onto each port. On the first tree stage, each fF on the ``rst_n`` pin cost the lanes about 3 ps: with four
loads there (6.6 fF, the port buffer upsized to BUFx12f by repair) the lanes read -14 ps, and with two
(the shared inverter and a dont_touch BUFx2 ahead of the port buffer) -0.6 ps.

Run 46: the take across the die
-------------------------------

Four trials of the top through the tree stage (8 threads, each from global placement) found the tower take
to be the worst path, not the new port path:

.. list-table::
   :header-rows: 1

   * - trial
     - the take
     - setup WNS after the tree's repair
   * - 1
     - as synthesised, placed in the spine (``_14836_`` at x 11, y 172)
     - -86.4 ps, 179 endpoints; ``tower_valid`` to ``strip_tile_valid[8]``
   * - 2
     - moved to the tower pin
     - -295.5 ps; ``rst_n`` to ``strip_tile_valid[2]``
   * - 3
     - at the tower pin, its placement buffers removed
     - -110.5 ps, 142 endpoints
   * - 4
     - in the spine, the gates that serve only the valid bits moved to them
     - -112.7 ps, 213 endpoints; ``tower_valid`` to ``strip_tile_valid[7]``
   * - 5
     - as 4 with their inputs joined to the roots of their buffer chains, and a copy of the take at the
       tower pin for the strip's 160 data enables, with ``rst_n`` from a feed of its own
     - -40.2 ps, 81 endpoints; ``rst_n`` to ``strip_data[145]``; hold not repaired there (RSZ-0064)
   * - 6
     - as 5 with the copy at the middle of its loads
     - -138.3 ps, 285 endpoints; ``rst_n`` to ``strip_data[6]``

The take has loads at both ends of the die: the 160 strip data registers' enables in the north and the tile
and band valid bits with the beat counters in the spine. In trial 1 the path from ``tower_valid`` ran down
to the take (118 ps of wire), up to an AND2 with ``pipe_rst_n`` that global placement had left beside tile
0's pin in the north (103 ps), and down again to the valid bits (107 ps). Moving the take north (trials 2
and 3) only moved the double crossing onto ``rst_n``. In trial 4 that AND2 still read the take through a
placement buffer in the north. Trial 5 mended the valid bits, and the worst path became ``rst_n`` into the
strip's data enables: 170 um of wire to the strip (150 ps from the pin to the copy) and then the enable's
buffer chain along the strip, six BUFx16f of 29 ps each. From the strip's middle (trial 6) the chain to its
west end had twelve buffers. The data registers' enable cannot carry ``rst_n`` within its 400 ps budget.

The strip's data registers have no valid bit of their own: the tile and band valid bits decide what a
tile takes. The RTL now gives them the take without ``rst_n`` (``tower_load``, the tower valid AND the
ready flop), as release 1.1's take was, and keeps ``rst_n`` in the take of the valid bits, the beat
counters and the phase. A word loaded at an edge that samples ``rst_n`` low is never taken by a tile, and
no beat is counted. The flow drops the take's copy.

A trial that also moved the tower's ready flop to the strip read -63.3 ps after the tree at two endpoints,
one of them the flop: its next state comes from the phase logic in the spine, which reads ``tower_valid``,
so the path ran down the die and back (124 and 140 ps of wire). Placement decides where the flop goes.

Run 47: the top
---------------

Run 47 is ``make handoff-top-database NUM_CORES=8`` on ``7033f2c`` in the main checkout, on run 45's
tile, from synthesis; the route stage (global and detailed route and the fill stage's ECO) ran on
``TOP_ROUTE_CORES`` = 14 threads. ``port_close.tcl`` reported:

.. code-block:: text

   [INFO FLW-9224] tower valid bits: 15, gates serving only them 16, moved to them 0, placement buffers left without loads 0
   [INFO FLW-9222] cand0_ready: u_lane_input_0.ready_q$_SDFF_PP0_ AND rst_n, from NOR2x1_ASAP7_75t_SL at (0.2, 166.1) um
   [INFO FLW-9222] cand1_ready: u_lane_input_1.ready_q$_SDFF_PP0_ AND rst_n, from NOR2x1_ASAP7_75t_SL at (0.2, 165.8) um
   [INFO FLW-9222] tower_ready: u_sequencer.ready_q$_SDFF_PP0_ AND rst_n, from NOR2x2_ASAP7_75t_SL at (10.1, 339.2) um
   [INFO FLW-9223] port-closing gates: 3 built, 8 cells of the synthesised port drivers removed

With the data enables free of ``rst_n`` the valid bits' gates already stood with them, so none moved.

.. list-table::
   :header-rows: 1

   * - stage (the flow's own timing, SS)
     - setup WNS
     - endpoints failing
     - hold
   * - after the tree's repair
     - -36.0 ps (``tower_ready``)
     - 1
     - met at the 18 ps margin
   * - global route, after repair
     - -26.8 ps (``tower_ready``), TNS -30.0 ps
     - 3 (``tower_ready``, ``cand0_ready`` -3.0 ps, ``cand1_ready`` -0.2 ps)
     - met at the margin

On the global route's parasitics the two paths read as follows (OpenROAD, SS, 5% derates):

.. code-block:: text

   rst_n (in)                               9.0   996.7
   port_close_lanes_inv/Y (INVx3, SLVT)    13.1  1009.8   3.9 fF
   port_close_cand0_ready_nor/Y (NOR2x1)   15.0  1024.7   42.1 ps slew
   port_close_cand0_ready_buf/Y (BUFx6f)   29.4  1054.1   10.5 fF
   cand0_ready (out)                        1.5  1055.6   slack -3.0

   rst_n (in)                              10.2   997.8
   port_close_lanes_inv/Y                  11.0  1008.8
   port_close_tower_ready_feed/Y (BUFx2)   21.5  1030.3
   port_close_tower_ready_drive/Y (BUFx6f) 21.3  1051.7   16.1 fF
   wire3343/Y (BUFx16f)                    60.4  1112.1   17.3 fF
   port_close_tower_ready_nor/Y (NOR2x2)   29.8  1141.9
   port_close_tower_ready_buf/Y (BUFx12f)  21.6  1163.4
   tower_ready (out)                        1.0  1164.5   slack -26.8

Repair did not size the lanes' NOR2x1, which drives a dont_touch net, and the tower's wire from the spine
to the north edge takes two stages of 60 and 30 ps.

Run 48, a trial to global route (2 threads, on ``7033f2c`` with two changes to ``port_close.tcl``, not
kept): NOR2x2 in the lanes, and the tower's NOR2 and buffer at ``rst_n`` with the buffer driving the port's
own wire north. It read -40.3 ps at ``tower_ready`` after the global route's repair (TNS -53.9 ps, 3
endpoints): repair left the 175 um port net unbuffered (38 fF, 119.8 ps of wire, 362 ps of slew at the
pin), and the three NOR2x2 put 6.3 fF on the lanes' inverter, so the lanes read -6.5 and -7.1 ps. The run
was stopped there.

The detailed route (14 threads, 00:00 to 01:48 UTC) ended after 57 iterations with 19 markers, all metal
spacing beside the tile strips at the outline of ``u_tile_0`` (x 8.003 to 8.064 and x 77.454 to 77.467),
the kind that run 41 left as well. The fill stage's ECO then ran on the routed database:

.. list-table::
   :header-rows: 1

   * - step (the flow's own extraction, SS)
     - setup WNS
     - TNS
     - hold
   * - routed extraction before the ECO
     - -27.14 ps
     - -67.85 ps
     - +11.94 ps
   * - after hold repair (41 cells new or resized) and the incremental route of 82 nets (markers 32,
       2, 1, 0)
     - -30.25 ps, 56 endpoints
     - -366.10 ps
     - +15.88 ps
   * - after the threshold-voltage swaps (7 made)
     - -11.18 ps, ``tower_ready`` alone
     - -11.18 ps
     - +12.89 ps

On release 1.2's base the routed extraction read 70 ps worse than the global route (finding R1). Here the
worst endpoint reads -26.8 ps at the global route and -27.1 ps routed, and both are ``tower_ready``.

Sign-off of run 47
------------------

``signoff run signoff/iso_tile.toml -j 4 --record`` and ``signoff run signoff/hallstatt_iso.toml -j 10
--record`` ran side by side on the final databases (773 s and 1,058 s).

.. code-block:: text

   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  slack        29 of 30 items passed, 55 s
           fail output_setup/func/SS: -0.011185 ns (at least 0), rst_n to tower_ready; 1 of 55 endpoints miss, by 0.01119 ns in all
   FAIL  levels       0 of 1 items passed, 0 s
           fail iso_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL hallstatt_iso (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: hold +16.49 ps, port skew 24.4 ps, clock latency 476.0 ps and skew 52.2 ps (sign-off's
own), cell area 3,439.3 um2, 11,832 synthesised cells, 373,839 um of wire. The tile's equal run 40's
(setup +5.363 ps, hold +8.869 ps); its power reads 1.424 mW against 1.416 mW, on the bench's workload
with the new reset values.

``levels`` read the tile's sign-off folder while the tile's own run, started at the same time, had
emptied it. That is the likely cause, and the top's run was not repeated with the tile's run finished.
Flat timing, the views, the hand-off and the project's checks of ``make signoff`` did not run on run 47.

The one miss is the tower's ``rst_n`` branch: the fill stage's ECO took it from -27.1 to -11.2 ps by Vt
swaps and sizing alone. Not yet done: a routed ECO that rebuffers that one net, or a planned M7 route for
it as the load buses have.
