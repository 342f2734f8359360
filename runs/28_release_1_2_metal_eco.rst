Run 43: the metal-only change of the reset configuration on the closed base
===========================================================================

Run 43 is ``make eco-final`` on run 42's base (record 27), 8 threads, in the main checkout: the reset
values of the configuration registers become ``inner_r2`` 1, ``outer_r2`` 10, ``rho`` 6 and ``alpha``
26 (``eco/reset_values.patch``), made in metal on the base's final database by ``eco/metal_eco.tcl``. The
change's synthesis and plan (``make eco-plan``) were kept from run 41's synthesis, which run 42's base
shares (their stamps unchanged).

The first attempt
-----------------

The first attempt's incremental route ended on 0 markers, but 18 nets had no wires
(``FLW-9408``): the 18 output nets of the spare gates used, which the script creates before the global
router starts listening, so they had no guides, and the detailed route does not route a net without
guides. The script now starts the incremental global route before its first change to the netlist
(``eco/metal_eco.tcl``), and names the nets left without wires when it stops.

The change
----------

.. code-block:: text

   Metal-only ECO: 16 register bits changed, 1 reset gate pairs exchanged, 50 nets to route again
   u_config.outer_r2[1]         exchanged  _15929_                  with u_config.outer_r2[0]      1.5 um  base slack   500.0 ps
   u_config.outer_r2[0]         exchanged  _15928_                  with u_config.outer_r2[1]      1.5 um  base slack   521.7 ps
   u_config.pending_outer_r2[1] set   on spare_config_0_or2_0                2.5 um  base slack   377.9 ps
   u_config.pending_outer_r2[0] clear on spare_config_0_and2_0               3.0 um  base slack   382.9 ps
   u_config.pending_rho[2]      set   on spare_config_0_ao22_0               3.5 um  base slack   415.2 ps
   u_config.pending_rho[1]      set   on spare_config_0_inv_0 spare_config_0_nand2_2    3.0 um  base slack   420.4 ps
   u_config.pending_alpha[4]    set   on spare_config_0_inv_1 spare_config_0_nand2_1    2.6 um  base slack   427.7 ps
   u_config.pending_alpha[1]    set   on spare_spine_0_or2_0                11.2 um  base slack   429.7 ps
   u_config.pending_alpha[3]    set   on spare_spine_0_ao22_0               11.4 um  base slack   430.9 ps
   u_config.pending_alpha[5]    clear on spare_spine_0_and2_0               10.8 um  base slack   451.4 ps
   u_config.alpha[4]            set   on spare_spine_0_inv_1 spare_spine_0_nand2_1   16.8 um  base slack   489.2 ps
   u_config.alpha[1]            set   on spare_spine_0_inv_0 spare_spine_0_nand2_0   15.8 um  base slack   496.5 ps
   u_config.alpha[5]            clear on spare_spine_1_and2_0               21.6 um  base slack   511.6 ps
   u_config.alpha[3]            set   on spare_spine_1_or2_0                22.1 um  base slack   561.7 ps
   u_config.rho[2]              set   on spare_config_1_or2_0                1.5 um  base slack   599.1 ps
   u_config.rho[1]              set   on spare_config_1_ao22_0               0.9 um  base slack   603.6 ps
   Spare gates left: and2:11, ao22:11, aoi21:14, buf:14, inv:24, nand2:38, nor2:42, oai21:14, or2:10, xor2:14

Two bits of ``outer_r2`` swap their values (1 to 0 and 0 to 1), so their reset gates were exchanged
(finding E1); the other 14 bits took 18 spare gates, 4 of them inverters before a NAND2, at 0.9 to
22.1 um from their registers. The incremental route of the 50 nets went 133, 9, 6, then 0 markers. The
stage took 24 min 49 s (09:53 to 10:18 UTC) with the final report and the GDS.

Setup slack at SS after the change (``eco/eco_slack.tcl``, the flow's extraction), into each changed
register: from the reset pipeline 369.4 to 511.1 ps, from the configuration writes 335.6 to 399.6 ps,
from the pending set 450.1 to 626.4 ps.

.. figure:: ../doc/images/hallstatt_iso_eco_config.png
   :width: 90%

   The west end of the spine after run 43 (x 0 to 110 um, y 150 to 185 um), drawn by ``make eco-image``
   without the other nets' wires: the spare clusters (green) and the change's new nets (yellow), from
   ``spare_spine_0`` and ``spare_config_0`` at the left to ``spare_spine_1`` and ``spare_config_1``.

Sign-off of the change
----------------------

``signoff run signoff/hallstatt_iso_eco.toml -j 7 --record``, its folder beside the base's and the tile's
sign-off (record 27), with the ``layer/M1`` row in ``signoff/pending``:

.. code-block:: text

   OPEN  frozen       5 of 6 items passed, 94 s
         fail layer/M1: 45 changes: _03657_ (VIA12 new at 21.681 163.467), ... and 40 more [open: tool: ...]
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed (cells_added, cells_removed, cells_resized, cells_moved: 0)
   SIGNOFF OPEN hallstatt_iso_eco (not signed off): 29 passed; open: frozen; not applicable: antenna,
         rebuilt, faults, record

Its first run, without the pending row and before the change's figures were recorded, ended ``SIGNOFF
FAIL`` on ``frozen`` and on ``record`` (``runs/signoff.csv has no row for hallstatt_iso_eco``), every
other check passing. ``frozen`` holds base layers, placement, pins, pin order and outline with 0
changes; 52 nets were routed again by its count.

.. list-table::
   :header-rows: 1

   * - figure
     - changed top (run 43)
     - base (run 42)
   * - setup at SS, TT, FF (``func``)
     - +9.6, +128.8, +188.8 ps
     - +10.5, +127.2, +186.8 ps
   * - hold at SS, TT, FF
     - +29.1, +16.5, +8.1 ps
     - +26.4, +14.9, +7.4 ps
   * - port skew at SS, TT, FF (at most 44.6 ps)
     - 30.2, 38.0, 43.4 ps
     - 30.3, 38.1, 43.5 ps
   * - static IR drop, VDD and VSS
     - 0.55%, 0.89%
     - 0.55%, 0.88%
   * - power at TT
     - 25.84 mW
     - 25.81 mW

The worst setup path at SS is now ``u_config.outer_r2[0]`` into a tile (+9.6 ps), a register whose
reset gate the change exchanged.

The equivalence check of the changed netlist with the new RTL's synthesis passed (3,627 registers,
55 outputs, 2,328 tile inputs, with the tiles as black boxes and ``scan_en`` at 0). Run once against
the base netlist (``-D synth=build/hallstatt_iso/results/asap7/hallstatt_iso/base/1_2_yosys.v --only
equiv``), it failed on the 16 changed registers, as it must:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 32 s
         fail registers: 16 of 3627 registers' next states differ from the synthesised netlist:
         u_config.alpha[1], u_config.alpha[3], u_config.alpha[4], u_config.alpha[5], u_config.outer_r2[0]
         and 11 more

M1
--

Sign-off's ``[frozen]`` table fails ``layer/M1`` with 45 changes, each a V1 via (``VIA12``) of a net
that the change routed again, new, moved or gone:

.. code-block:: text

   fail layer/M1: 45 changes: _03657_ (VIA12 new at 21.681 163.467), _04196_ (VIA12 new at 21.357 165.861),
        _04199_ (VIA12 new at 21.843 166.131), _04206_ (VIA12 new at 74.385 167.553), ... and 40 more

A ``VIA12`` draws an M1 enclosure of 18 by 22 nm around its cut, and sign-off counts any via on M1 as an
M1 change. A change made from V1 upwards, as the design plan has it, connects each spare output pin by a
new ``VIA12``, so this item fails however the vias are placed. What the mask shop receives is the M1
drawn in the GDS, and ``scripts/m1_mask.py`` compares that, merged over the whole die, with the base's:

.. code-block:: text

   M1 polygons: base 2173338, changed 2173338
   removed: 19 areas, 0.003647 um2
   added: 23 areas, 0.004644 um2
   FAIL M1 mask changed

Every one of the 42 areas is 18 nm wide and 11 nm long (two are 22 nm): the half of a ``VIA12``'s M1
enclosure that stands beyond the end of a cell pin. 19 are the enclosures of base vias that the route
took up, 23 those of new vias at pin ends, all on nets that the change routed again. So the change does
move M1 by slivers at pin ends, and the M1 freeze is not met. A trial that held every V1 via inside its
pin (``detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``) stopped at once: 40 pins,
among them pins of nets that the change does not touch, have no access point with the via inside the
pin (``DRT-1231``). Meeting the freeze needs a route that keeps every base via of the nets it changes and puts
each new via inside its pin or on a base via's place; that is not built.

Run 44: make signoff on the main checkout's build
-------------------------------------------------

``make signoff NUM_CORES=8`` ran on the main checkout's build, 11:34 to 13:30 UTC (1 h 56 min), with
every database up to date, so nothing was rebuilt. It is not the release's run, which starts from a
clean clone and rebuilds the base. It wrote every view of both levels (the top's from the changed
database) and ran the project's 32 steps: 28 passed and 4 failed.

.. code-block:: text

   --- base-manifest: pass (80 s)                 the rebuilt base against base/manifest.json
   --- base-manifest-fault: pass (62 s)           a DEF with one cell moved fails it
   --- eco-m1-mask: FAIL (260 s)                  the change's M1 against the base's (42 slivers)
   --- eco-m1-mask-fault: pass (231 s)            the base with one M1 sliver fails it
   --- tile-signoff: pass (432 s)                 SIGNOFF PASS iso_tile: 27 passed
   --- top-signoff: pass (1522 s)                 SIGNOFF OPEN hallstatt_iso_eco: 29 passed; open: frozen
   --- model-vs-flat-optimistic: FAIL (1 s)       model_vs_flat: missing file .../signoff/hallstatt_iso/...
   --- vt-insertion: FAIL (0 s)                   no git checkout holds .../build/.../eco/6_final.odb
   --- top-floorplan-final: FAIL (4 s)            21341 cells within 27.8 um of a spare cluster, worst
                                                  wire11353 (spare_strip_5), planned 25 um
   signoff: 28 passed, 4 failed

- ``eco-m1-mask`` fails because the change moves M1 (above).
- ``model-vs-flat-optimistic`` lowered the tiles' views but timed the top from the default sign-off
  folder, which holds no top once the change is made: the step dropped the top's layout options.
  ``202b470`` passes them on, and the mended command, run alone on this build, fails on the lowered
  views as it must (``4544 pins read more slack on the views than flat by over 1.0 ps``).
- ``vt-insertion`` names the checkout that holds each database, and this checkout's ``build`` is a
  link to a folder outside it. In a clean clone ``build`` is a folder of the checkout, as in release
  1.1's run; the step was not run that way here.
- ``top-floorplan-final`` fails on the base's final database too, without the change: its worst cell
  stands 27.8 um from a cluster's centre, against 23.0 um on the placed database, which passes. The
  cells that the tree, the global route's repair and the routed ECO add after placement are the
  difference; which of them stand beyond 25 um was not listed.

Read on the changed top, flat timing passed in every mode (setup +7.8 ps at SS, hold +8.1 ps at FF;
flat insertion 539.7 ps at SS, skew 59.0 ps at SS and 73.8 ps at FF), and both view comparisons passed:
the tiles' views read at most 0.3 ps more slack than flat timing (FF setup, ``u_tile_3/result_sum[8]``),
the top's at most 0.1 ps (TT, ``res1_valid``), over every corner and mode. ``scripts/check_views.sh``
read every handed-off view back and passed, and the scan shift simulation through every chain passed on
the changed top's netlist.
