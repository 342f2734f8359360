Run 49: the tower_ready gate built again on the routed top
==========================================================

Run 47 (``29_reset_port_close.rst``) routed the top of the RTL that closes the input ports with
``rst_n``, and its sign-off failed on one endpoint: ``rst_n`` to ``tower_ready``, -11.19 ps at SS
against the 150 ps that the path has inside the block. Run 49 mends it by an ECO on run 47's routed and
filled database, as a stage of the flow: the final stage sources ``flow/hallstatt_iso/port_eco.tcl``
(``PRE_FINAL_REPORT_TCL``) ahead of its report. Since that setting is read by the final stage alone, only
that stage ran again; synthesis to the route stage are run 47's.

The path on run 47
------------------

Sign-off's path (SS, the flow's own extraction reads the same -11.2 ps):

.. code-block:: text

   rst_n (in)                                       9.4    908.9
   port_close_lanes_inv/Y (INVx3)                  10.5    919.4
   port_close_tower_ready_feed/Y (BUFx2)           20.6    940.3
   port_close_tower_ready_drive/Y (BUFx6f)         18.1    958.5
   wire3343/Y (BUFx16f), after 76 um of M3         41.7   1000.2
   port_close_tower_ready_nor/B, after 86 um of M7 19.4   1019.6
   port_close_tower_ready_nor/Y (NOR2x2)           18.1   1037.7
   port_close_tower_ready_buf/Y (BUFx12f)          22.0   1059.9
   tower_ready (out)                                0.8   1060.7   slack -11.2

The wire runs up the west column channel (x 0 to 8 um), which has rows only in the spine, in the north
strip and in the row channel between the west column's two northern tiles. Its first half ran on M3,
at about three times the resistance of M7. The feed and the driver took 39 ps to leave the lanes'
inverter, and the NOR and buffer at the pin 40 ps.

The new gate
------------

``tower_gate.tcl`` takes out the feed, the driver, the repeater, the NOR and the buffer, and builds:

- the branch from the net of the small dont_touch buffer on ``rst_n`` (``port_close_rst_buf``), where
  ``rst_n`` is still high-true, so the lanes' inverter keeps only the lanes' two NORs;
- an INVx6 in the old driver's place and an INVx13 in the row channel at (11.3, 250.0) um, two
  inversions;
- a NAND2x2 at the pin with ``rst_n`` on its B pin and the ready flop's Q (an INVx2 on the old QN net)
  on its A pin, and an INVx6 onto ``tower_ready``.

A NAND's series devices are n-channel, a NOR's p-channel, and the inverter at the pin is one stage where
the buffer was two. The sizes come from trials on run 47's routed database, each gate built in a scratch
session and timed at SS with placement parasitics at M7's RC on every net (the old gate reads -0.5 ps
that way, 10.7 ps better than routed):

.. list-table::
   :header-rows: 1

   * - drive, repeater, NAND, onto the pin
     - slack (estimate)
   * - old gate (BUFx2 feed, BUFx6f, BUFx16f, NOR2x2, BUFx12f)
     - -0.5 ps
   * - BUFx4, BUFx12f, NAND2x2, INVx8
     - -5.3 ps
   * - BUFx10, BUFx24, NAND2x1p5, INVx4
     - +1.9 ps
   * - BUFx8, BUFx16f, NAND2x2, INVx6
     - +3.1 ps
   * - BUFx12, BUFx16f, NAND2x1p5, INVx4
     - +5.6 ps
   * - INVx2, INVx6, NAND2x1p5, INVx4
     - -7.1 ps
   * - INVx3, INVx8, NAND2x1p5, INVx4
     - +7.9 ps
   * - INVx4, INVx13, NAND2x2, INVx8
     - +11.4 ps
   * - INVx4, INVx11, NAND2x2, INVx6
     - +13.7 ps
   * - INVx4, INVx11, NAND2x1p5, INVx5
     - +13.8 ps
   * - INVx5, INVx13, NAND2x2, INVx6
     - +16.1 ps
   * - INVx6, INVx13, NAND2x2, INVx6 (kept)
     - +17.6 ps
   * - the same with ``rst_n`` on the NAND's A pin
     - +14.9 ps
   * - INVx6, INVx13, NAND2x1p5 (``rst_n`` on A), INVx5
     - +15.2 ps

The ECO's steps (``port_eco.tcl``): the gate; fill taken out within 4 um and one row of each new cell
(80 cells); the new cells legalized with every other cell locked; ``global_route -end_incremental`` for
the nets without wires; the two long nets' vertical runs of 40 um and more moved to M7 with their via
stacks (``promote_guide_runs``, as the outer tile clocks have); ``detailed_route`` on 8 threads (117
markers after the first iteration, then 1, 1, 0); antenna check (0); fill placed again. The routed wire
north is 81 um of M7, 8.4 um of M2 along the row channel to the repeater, and 87 um of M7 beyond it.

The first build of the ECO
--------------------------

Its top sign-off (``signoff run signoff/hallstatt_iso.toml -j 8``, stopped after ``lvs`` once the two
failures were known) failed on two items:

- ``grid``: the new driver's VDD and VSS pins were on no net, because the ECO set the driver dont_touch
  before ``global_connect``, which skips dont_touch cells. The supplies are now connected first.
- ``slack``: setup at SS, ``rst_n`` to ``u_lane_input_0.g_entry[1].stored[15]``, -1.6 ps. The driver's
  3.5 fF on the small ``rst_n`` buffer slowed the path through the port buffer ``input157`` and the
  placement buffers behind it to the lane buffer's entries (27.9 ps in the small buffer). Sign-off counts
  that input's budget from a register whose clock arrives 14.6 ps after the flow's reference register,
  so the flow's timing read the same path at +13.0 ps.

The second build swaps the buffers of that fan-out (``input157``, ``place3232``, ``place3231``; the hold
buffers in it keep their threshold) to SLVT in place, a change of threshold only, with the footprint
and pins kept. Trials on the routed parasitics took the path from +13.0 to +30.4 ps in the flow's timing
and left the ready paths as they were. Upsizing the small ``rst_n`` buffer to BUFx4 instead gave
+12.8 ps there (and BUFx3 +18.3 ps, with ``cand0_ready`` 0.4 ps worse).

The second build's sign-off (``make signoff NUM_CORES=8``, stopped after the flat timing and the clock
insertion, since the database had to change): ``iso_tile`` and ``hallstatt_iso`` SIGNOFF PASS (27 and 29
passed), but ``scripts/flat_timing.sh`` failed in ``func`` at SS, -4.0 ps at six endpoints: five of the
strip's data registers behind ``tower_valid`` (``strip_data[125]`` and others) and the lane entry above
(-0.4 ps). Sign-off read the worst of them at +10.4 ps. Both read the same paths; they differ in where the
input budgets start. Flat timing sources the top's SDC in a session that holds the tiles' registers too,
so ``at_mean_arrival`` takes the register nearest the mean over all 34,503 (490.9 ps at SS, the late
arrival of that register 530.4 ps), where sign-off takes the mean over the top's 3,627 (476.0 ps, late
arrival 516.0 ps). The interface notes define the reference over the top's own registers, as sign-off
reads it, so flat timing is 14.4 ps stricter than the specification's budgets at every input and as much
looser at every output. The check was left as it is.

The third build runs the route stage's swap pass (``eco_swaps.tcl``) again at the end of the ECO, on the
database with the new gate, at a setup margin of 20 ps in place of the route stage's 12: 24 endpoints were
under it, and 8 swaps took all but the three ready ports (``cand0_ready`` +1.6, ``cand1_ready`` +4.4,
``tower_ready`` +7.8 ps, which no swap can reach) above it. Among them are ``place2354`` on the strip's
data enables, the tower's ready flop and ``_15528_`` on the lane entry.

Results of run 49
-----------------

The final stage of the third build (``make top-final NUM_CORES=8``, 27 min, the ECO's route most of it).
The flow's own extraction at SS, timed with the top's SDC:

.. list-table::
   :header-rows: 1

   * - path, SS
     - run 47
     - run 49
   * - ``rst_n`` to ``tower_ready``
     - -11.2 ps
     - +7.8 ps
   * - ``rst_n`` to ``cand0_ready``
     - 0.0 ps
     - +1.6 ps
   * - ``rst_n`` to ``cand1_ready``
     - +2.9 ps
     - +4.4 ps
   * - ``rst_n`` to the lane buffer's entries, worst
     - +26.8 ps (``stored[15]``)
     - +36.8 ps (``stored[13]``; first build +13.0 ps at ``stored[15]``)
   * - ``tower_valid`` to the strip's data registers, worst
     - +27.0 ps (``strip_data[125]``)
     - +38.4 ps (``strip_data[150]``; ``strip_data[125]`` +41.8 ps)
   * - worst setup, all endpoints
     - -11.2 ps
     - +1.55 ps (``cand0_ready``), TNS 0

The three ready paths and the worst register endpoint as sign-off reads them (SS):

.. list-table::
   :header-rows: 1

   * - endpoint
     - run 47
     - run 49
   * - ``tower_ready``
     - -11.19 ps
     - +7.8 ps
   * - ``cand0_ready``
     - passed
     - +1.6 ps
   * - ``cand1_ready``
     - passed
     - +4.4 ps
   * - worst register endpoint
     - passed
     - +20.2 ps (``rst_n`` to ``u_lane_input_0.g_entry[1].stored[13]``)

Sign-off of run 49
------------------

``make signoff NUM_CORES=8`` in the main checkout, with the specification's lock beside it, on the third
build's databases: the views were written again (``make handoff``), then ``flow/signoff.sh`` ran the
tile's sign-off and the top's one after the other, so that ``levels`` found the tile's verdict.

.. code-block:: text

   SIGNOFF PASS iso_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hallstatt_iso: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``iso_tile``
     - ``hallstatt_iso``
   * - setup, ``func``, SS / TT / FF
     - +5.4 / +102.5 / +150.8 ps
     - +1.6 / +20.1 / +29.8 ps
   * - hold, ``func``, SS / TT / FF
     - +23.2 / +11.8 / +8.9 ps
     - +29.7 / +19.2 / +9.2 ps
   * - ``shift``: setup at SS, hold at FF
     - +6.69 ns, +8.9 ps
     - +3.83 ns, +9.2 ps
   * - port skew at SS / TT / FF
     - 11.4 / 11.7 / 10.9 ps
     - 24.4 / 16.8 / 13.7 ps
   * - mean clock arrival at SS (the budgets' reference)
     - 289.7 ps
     - 476.0 ps
   * - IR drop, VDD / VSS
     - 0.21 / 0.21%
     - 0.51 / 0.92%
   * - power on the workload at TT
     - 1.424 mW
     - 25.79 mW (the twelve tiles' 17.09 mW included)

The top's hold at FF fell from +15.8 ps (second build) to +9.2 ps: the swap pass took the tower's ready
flop to SLVT, and its QN reaches the next chain link's scan input (``u_sideband_0.valid[1]``) sooner.

Flat timing (``scripts/flat_timing.sh``, both netlists and every tile's SPEF) reads setup at SS +1.6 ps
(``cand0_ready``, which the reference does not move) and hold at FF +9.2 ps, and passes in ``func``,
``shift`` and the flow's mode. Flat insertion is at most 528.3 ps at SS, with skew 80.6 ps at SS and
30.1 ps at FF over all 34,503 flops.

The project's checks in the same ``make signoff`` (``flow/signoff.sh``): 24 of 28 passed, 4 failed, and
``make signoff`` ended ``signoff: 24 passed, 4 failed``.

- Passed: flat timing, clock insertion, the tiles' views against flat timing (at most +0.3 ps of
  optimism, 1.0 ps allowed) with its two fault runs, the Vt mix of both levels (tile SLVT 1.5%, RVT
  79.1%; top SLVT 1.3%, RVT 85.2%), the hand-off views' check and its fault run, the scan shift (tile
  chains 643 to 644, top chains 4,312 to 4,314), the four-state run, the placed floorplans and the six
  floorplan fault runs.
- ``top-model-vs-flat``: every run stopped with "a path pin was not found" in the model session
  (``scripts/model_common.tcl``), so the top's views were not compared with flat timing, and
  ``top-model-vs-flat-optimistic`` failed with it. Not diagnosed. The top's views now carry a
  combinational arc from ``rst_n`` to each ready, which release 1.1's did not, and the path reader may
  not expect a path that starts at an input and ends at an output.
- ``top-floorplan-final``: spare reach 31.0 um at worst (``wire11349`` to ``spare_strip_5``), planned
  25 um. Release 1.2's final top read 27.8 um; run 47's route stage placed the cells that set it.
- ``vt-insertion``: the report found no git checkout holding the databases, because ``build/`` is a link
  to a folder outside the checkout, as in run 44. Not a finding on the design.

Not run: ``signoff run --release`` at either level, and a ``make signoff`` from a clean clone.

After run 49: the three failed checks
-------------------------------------

Each was read on run 49's databases and hand-off in the main checkout. No layout changed, and no ``make
signoff`` has run since.

- ``top-model-vs-flat``. The worst path from ``rst_n`` ends at ``cand0_ready``, an output, with no clock
  pin in its capture, and the path reader (``stages`` in ``scripts/top_model_vs_flat.tcl``) looked for
  one. The check now takes an input's slack from its paths to registers and an output's from its paths
  from registers (paths from inputs to outputs set false for that scan only), and compares each
  input-to-output path by its slack in rows of its own (commit 18cb40e). On run 49's views it then ran
  through and failed in every hold run: the views read ``rst_n`` to ``tower_ready`` up to 15.9 ps (SS),
  13.7 ps (TT) and 11.9 ps (FF) more than flat, and the paths to ``cand0_ready`` and ``cand1_ready`` 3.2
  to 6.9 ps more, while setup read 3.7 to 5.3 ps less. Cause: ``write_timing_model`` wrote each
  input-to-output arc as one table over the load, timed at the 40 ps reference slew, with one delay for
  both sides; at the pin the chip's slew is about 19.5 ps.
- ``flow/scripts/view_tables.tcl`` and ``view_tables.py`` now time each such arc (``rst_n`` to the three
  readys, ``scan_en`` to the eight scan outputs) over the input's slew up to its limit and the load, late
  and early, as they time the clock-to-output arcs (commit 7dd5933). Written again outside ``make
  handoff`` from run 49's final database, one corner a session with the commit's scripts, the top's views
  agree with flat within 0.6 ps on the input-to-output paths (all pessimistic), and
  ``scripts/top_model_vs_flat.sh --jobs 8`` passes in all twelve runs (worst optimism +0.0 ps). The
  same views with every check 20 ps low (``tests/faults/lower_checks.py``, as ``make signoff``'s fault
  run makes them) fail it at SS setup and FF hold: 540 pins read more slack than flat, the first
  ``rst_n`` at +19.8 ps and ``tower_data[35]`` at +20.0 ps. The tile's views,
  written again with the same scripts, are byte-identical to run 49's at all three corners.
- ``vt-insertion``. The report resolved the linked ``build/`` before it looked for the checkout. It now
  looks along the path as written (commit 18cb40e); given the database by its cache path, it still
  fails with "no git checkout holds". Run again at commit 9f385ac on run 49's databases through the
  linked ``build/`` (``--jobs 4``), it passed: SLVT 1.5%, 1.3% and 1.5% and RVT 79.1%, 85.2% and 79.6%
  for the tile, the top's own cells and the chip; flat insertion and skew within their limits in both
  modes (at most 30.1 ps of skew at FF in shift). Its heading names the checkout's commit at the time of
  the report, not the commit that built the databases (9b50dbd).
- ``top-floorplan-final``. The farthest cell, ``wire11349``, is a BUFx16f that repair placed on
  ``scan_out_0``'s path in the die's north-east corner (238.9, 324.3 um), 31.0 um from
  ``spare_strip_5``. It stands at the same place in run 47's final database, so run 47's route stage put
  it there, not the ECO. It stays open: a cluster nearer that corner needs a new placement. Run 51
  (``31_spare_reach.rst``) moves it and two more such buffers within reach in the final stage instead.

