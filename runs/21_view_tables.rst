Runs 29 to 31: views that do not read more slack than flat timing
====================================================================

Release 1.0's views read more slack than flat timing at every pin compared, the tiles' up to 72 ps of
setup at SS and the top's up to 42 ps of setup at SS and 24 ps of hold at FF. The flow's earlier fix for
the tile (``VIEW_PIN_SLEWS``, record 10) had been switched off because the top's global placement
diverged on its views. These runs find that divergence's cause, and write both levels' views again.

Run 29: the divergence again
----------------------------

Run 27's routed tile, with its views written as ``VIEW_PIN_SLEWS`` 1 wrote them (every check timed at
the pin's limit, 120 ps on the load buses and 320 ps elsewhere, with a ``max_transition`` on every
data pin), and the top from synthesis to placement, 14 threads, commit ``9f34368``:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 195, overflow: 0.631, keep resizer changes at: 1, HPWL: 240775506
   [INFO RSZ-0034] Found 627 slew violations.
   [INFO RSZ-0038] Inserted 2858 buffers in 627 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 258.438 um^2 (+11.93%)
   ...
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step
   length (Inf or NaN).

The timing-driven placer runs a real repair, not a virtual one, at its first timing iteration, while
the overflow is still 0.63 and the cells are bunched together, and keeps what it inserts. Run 27 met the
same 627 slew violations at that iteration and inserted 1,019 buffers (+5.6%); with the tiles' pin limits
the same nets took 2,858. The overflow then stayed between 0.88 and 0.97 until the step length became
NaN, and the failed database holds 12,278 of its 15,186 standard cells on the die's edges. The project's
placement picture of that database therefore shows the tiles alone. Most of the nets are the load buses:
with those held from repair, the same iteration found 135 violations (below).

The load buses get their own repeaters before the first repair (``repeaters.tcl``, doc/plan.rst, Load
buses), and that script already took the placer's buffers off them again (390 in run 27). The fix holds
the 504 load nets from repair in global placement (``pre_place.tcl`` as ``PRE_GLOBAL_PLACE_TCL``, commit
``3f3e7a8``), and ``repeaters.tcl`` releases them. The pin limits stay in the views.

Run 30: table views, the top to global route
--------------------------------------------

The views were rewritten (commit ``449edfb``, doc/integration.rst "Timing views"): every check a table
over the data and clock pins' slews with the block's own derates, every clock-to-output arc late and
early over the clock's slew and the load, the inputs' limits 160 ps on the load buses and 320 ps
elsewhere. Run 27's routed tile gave the views, and the top ran from synthesis with the fix above, 14
threads:

.. list-table::
   :header-rows: 1

   * - stage
     - run 27
     - run 30
   * - timing-driven placement, first repair
     - 1,019 buffers on 627 nets (+5.6%)
     - 349 buffers on 135 nets (+4.5%), 504 load nets held
   * - global placement
     - converged
     - converged, +3.9% timing-driven area
   * - placement repair
     - 493 buffers on 294 nets
     - 1,226 buffers on 811 nets
   * - top registers after the tree's steps, SS
     - 536 to 575 ps
     - 547 to 587 ps (the tiles' late insertion is now taken at a 60 ps edge)
   * - hold buffers after the tree
     - 2,258
     - 4,247
   * - global route
     - no overflow
     - no overflow
   * - the flow's setup and hold after global route repair
     - +1.02 and +10.00 ps
     - +0.09 and +8.80 ps

The detailed route was stopped in its first iteration, since the comparison below changed the views
again.

Views against flat timing on run 27's databases
-----------------------------------------------

``scripts/model_vs_flat.sh`` and ``scripts/top_model_vs_flat.sh`` became checks (commit ``813c7c5``):
each fails wherever a view reads more slack than flat timing at any pin or port by more than 1.0 ps, in
setup and hold at SS, TT and FF in both modes. Release 1.0's views fail both everywhere (the tiles' by up
to 118.2 ps at ``u_tile_8/cfg_inner_r2[1]`` in setup at SS, the top's by up to 43.9 ps in hold at SS).
New views were written from run 27's final databases and compared with run 27's flat chip, whose top was
built on release 1.0's views (run 31, scratch sessions at one thread each):

.. list-table:: Worst optimism of the tiles' views, flat slack less view slack, ps
   :header-rows: 1

   * - run
     - first table views (``449edfb``)
     - with the pin capacitances (``d352b88``)
   * - SS setup
     - not finished
     - +0.2 (within the tolerance)
   * - TT setup
     - +2.4 into the tiles (2,263 pins over 1 ps)
     - +5.7 out of the tiles at ``u_tile_11/result_sum[5]`` (23 pins)
   * - FF setup
     - not finished
     - +13.8 out of the tiles at ``u_tile_11/result_sum[4]`` (72 pins)
   * - SS hold
     - +19.9 out of the tiles
     - +4.2 into ``u_tile_4/load_valid`` (2 pins)
   * - TT and FF hold
     - +14.9 and +11.1 out of the tiles
     - +0.9 and -0.2

Two causes were found in the first views' tables and taken out in ``d352b88``:

- Out of the tiles, hold. The arcs are timed with the load at the pin behind the block's own wire from
  the output's driver, and ``write_timing_model`` had also put that wire's capacitance on the pin
  (4.77 fF at ``result_sum[5]``), so the chip counted it twice. At FF the early arc of
  ``u_tile_6/result_sum[5]`` read 212.7 ps where the tile in the flat chip gives 202.9 ps. The output
  pins now carry no capacitance.
- Into the tiles, setup at TT. The view lumps the block's wire behind the clock pin at the pin, where
  the top's clock driver sees it unshielded, so the pin's slew and with it the capture clock inside the
  tile came out late. At ``u_tile_4/rst_n`` the view read 211.4 ps of slack against 209.1 ps flat, with
  40.8 ps at the clock pin. Every input and the clock pin now carry a capacitance range, the loads'
  gates alone for early paths and with the wire for late ones, and setup into the tiles at TT became
  pessimistic by 2.5 to 6.6 ps over the 20 worst pins.

The top's views written on these tile views read no more slack than flat timing anywhere beyond 0.1 ps
(``top_model_vs_flat: pass``, 325 ports in ``func`` and 273 in ``shift`` at each corner).

The tiles' views are still optimistic in setup out of the tiles at FF and TT, on the outputs with the
longest wire inside the tile (``result_sum``), whose nets in the top are long too (36.4 fF at
``u_tile_11/result_sum[4]``). There the top's delay calculator takes the view's arc at the effective
capacitance of its net, which the top's wire shields, while the block's wire to the pin carries the full
load. A table over the load at the pin cannot hold both. At SS the same outputs are within 0.2 ps, and
setup at FF keeps over 150 ps of slack.

The two ``load_valid`` pins at SS hold lie outside their view's range: run 27's top, built before the
views had limits, gives ``u_tile_4/load_valid`` a 235.8 ps edge against its 160 ps limit, and there the
table is extrapolated. A top built on these views must repair that slew.

Release 1.1 is built on the views of ``d352b88`` (record 22).

A limit on the tiles' output loads
----------------------------------

The optimism out of the tiles follows the capacitance of the top's net at the tile's pin. Sorted by it,
over the 348 tile outputs of run 27's top (worst optimism of the outputs up to that capacitance, ps):

.. list-table::
   :header-rows: 1

   * - net capacitance up to
     - outputs
     - FF setup
     - TT setup
     - SS setup
   * - 10 fF
     - 199
     - 0.56
     - 0.32
     - 0.15
   * - 15 fF
     - 225
     - 0.56
     - 0.32
     - 0.15
   * - 20 fF
     - 235
     - 6.32
     - 0.60
     - 0.15
   * - 40.8 fF (all)
     - 347
     - 13.78
     - 5.67
     - 0.15

The tiles' outputs therefore carry 15 fF as their ``max_capacitance`` (commit after the release), so
that a top that loads one more heavily sees a violation, and its repair buffers the long nets near the
pins. This comes after release 1.1 and has not yet been run through ``make signoff``.
