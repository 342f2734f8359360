Run 27: the release make signoff of 96b34f3
===========================================

Run 26 signed off both levels, but not in one pass: it was a clean checkout of ``fb25c61`` through the
top's detailed route, continued at ``96b34f3`` from the ECO stage (record 18). Run 27 is the single
``make signoff`` that release 1.0 asks for: ``make signoff NUM_CORES=14`` from a clean clone of commit
``96b34f3``, under ``env -i`` with an empty home, on the 15-core machine, with nothing reused from an
earlier build. It ran from 21:57:07 to 00:12:04 UTC (8,097 s, 2 h 15 min) and ended
``signoff: 21 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC), from the databases' write times
     - result
   * - tile, synthesis to the final database
     - 21:57 to 22:10
     - routing violations 3,090, 292, 149, 2 and 0 after iterations 0 to 4 (306 s of detailed route)
   * - tile views, top synthesis to global route
     - 22:10 to 22:22
     - after the global route's repair: setup +0.693 ns in the flow's clock report, ``worst slack max
       1.02``, ``worst slack min 10.00`` (ps), no overflow
   * - top, detailed route
     - 22:22 to 23:19 (3,412 s)
     - 9,583, 1,216, 834, 59, 25, 25, 4, 4, 4, 4 and 0 violations after iterations 0 to 10
   * - top, ECO stage (``ECO_PHYSICAL`` 0)
     - 23:19 to 23:20
     - ``Threshold-voltage swaps made on the routed database: 3``, ``worst slack max 6.20``;
       ``Instances renamed apart from the net of the same name: 21``
   * - top, fill and final database
     - 23:20
     -
   * - hand-off, sign-off of both levels, the project's checks
     - 23:20 to 00:12
     - 21 steps, all passed (list below)

The detailed routes of both levels took the same violation counts at every iteration as run 26, the ECO
stage made the same three swaps, and sign-off reads the same figures at both levels in every check: the
summaries of both levels' ``report.json`` (verdict, every slack, port-skew and slew item with its
endpoint) equal run 26's line for line, and so do the project checks' result lines. The written files
differ from run 26's only in their headers (the GDS, SPEF and SDC carry dates).

Steps of ``make signoff``
-------------------------

.. code-block:: text

   --- tile-signoff: pass (276 s)
   --- top-signoff: pass (723 s)
   --- flat-timing: pass (439 s)
   --- clock-insertion: pass (297 s)
   --- model-vs-flat: pass (288 s)
   --- model-vs-flat-fault: pass (0 s)
   --- top-model-vs-flat: pass (495 s)
   --- top-model-vs-flat-fault: pass (5 s)
   --- tile-vt: pass (1 s)
   --- top-vt: pass (1 s)
   --- handoff-views: pass (66 s)
   --- broken-handoff: pass (1 s)
   --- handoff-views-fault: pass (32 s)
   --- vt-insertion: pass (174 s)
   --- scan-shift: pass (111 s)
   --- fourstate: pass (1 s)
   --- tile-floorplan: pass (0 s)
   --- top-floorplan: pass (1 s)
   --- top-floorplan-final: pass (2 s)
   --- top-floorplan-fault: pass (3 s)
   --- top-floorplan-straps-fault: pass (3 s)
   signoff: 21 passed, 0 failed

   SIGNOFF PASS iso_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hallstatt_iso: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Release
-------

``signoff run --release`` ran on the run's build, each level with its own ``--out`` under
``build/release/``, while the top's sign-off and the project's checks went on:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - time (UTC)
     - verdict
   * - ``iso_tile``
     - ``signoff run signoff/iso_tile.toml --release -j 4``
     - 23:22 to 23:32 (585 s)
     - SIGNOFF PASS, 27 passed
   * - ``hallstatt_iso``
     - ``signoff run signoff/hallstatt_iso.toml --release -j 6``
     - 23:57 to 00:20 (1,357 s)
     - SIGNOFF PASS, 29 passed

The top's release run lists the same two mutant survivors as its plain run, and the tile's its one
survivor (the verification notes, Coverage and mutants, describe all three).

Excerpts of the release runs' output, the rows that a check does not apply to left out (the summary
line names them):

.. code-block:: text

   signoff 1.6d: iso_tile (block, asap7); logs in build/release/iso_tile
   PASS  placement    4 of 4 items passed, 7 s
   PASS  size         2 of 2 items passed, 19 s
           note: the design has 18096 of the 48000 cells planned
   PASS  structure    6 of 6 items passed, 20 s
   PASS  equiv        5 of 5 items passed, 26 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  design       14 of 14 items passed, 26 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  lvs          7 of 7 items passed, 49 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    2 of 2 items passed, 63 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  routing      6 of 6 items passed, 103 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  electrical   13 of 13 items passed, 198 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  corners      11 of 11 items passed, 199 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        30 of 30 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 201 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          6 of 6 items passed, 214 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 85 of 7708 compare points rest on 20000 random cycles (u_adder_tree.block_sum[10], u_adder_tree.block_sum[11], u_adder_tree.block_sum[12] and 82 more)
   PASS  bench        4 of 4 items passed, 290 s
           note: tested through a level above, as hallstatt_iso_tb.dut.u_tile_0, hallstatt_iso_tb.dut.u_tile_1, hallstatt_iso_tb.dut.u_tile_2, hallstatt_iso_tb.dut.u_tile_3, hallstatt_iso_tb.dut.u_tile_4
   PASS  gatesim      2 of 2 items passed, 324 s
   PASS  clocks       10 of 10 items passed, 335 s
   PASS  constrained  19 of 19 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 335 s
   PASS  sdc          20 of 20 items passed, 335 s
   PASS  power        3 of 3 items passed, 410 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 460 s
           note: static, with ideal supplies: VDD over its 13 pin shapes on M6; VSS over its 13 pin shapes on M6
   PASS  mutants      2 of 2 items passed, 566 s
           note: survivor 5 (all): rtl/iso_annulus_mask.sv:51: inner_r2[1] stuck at 0 in 'SQUARE_BITS'(inner_r2) <= SQUARE_BITS'(SQUARE)', in the logic of u_annulus_mask.in_ring (Yosys's $le, pin A, bit 
   PASS  drc          3 of 3 items passed, 582 s
           note: the deck ran on 36 of the die's 49 windows; --seed draws others
           note: 12663 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=13 bench_event_cycles=214 bench_clean_event_cycles=196 synth_cells=18330 die_area_um2=4815 core_area_um2=4519.9 cell_area_um2=2885.4 wire_length_um=72819 power_mw=1.4076 
   SIGNOFF PASS iso_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: hallstatt_iso (block, asap7); logs in build/release/hallstatt_iso
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 17 s
           note: cells inside iso_tile are not counted
   PASS  structure    6 of 6 items passed, 23 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 38 s
           note: compared only with scan_en = 0, iso_tile/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 42 s
   PASS  electrical   13 of 13 items passed, 43 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 43 s
           note: timed by the project's Liberty views as given, not flat: iso_tile
   PASS  crossings    2 of 2 items passed, 45 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  corners      11 of 11 items passed, 46 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        11 of 11 items passed, 115 s
   PASS  macros       7 of 7 items passed, 132 s
   PASS  routing      6 of 6 items passed, 145 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 146 s
           note: compared only with scan_en = 0, iso_tile/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  exceptions   3 of 3 items passed, 164 s
   PASS  clocks       10 of 10 items passed, 164 s
   PASS  constrained  19 of 19 items passed, 165 s
   PASS  sdc          20 of 20 items passed, 166 s
   PASS  gatesim      16 of 16 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 176 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        3 of 3 items passed, 190 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each iso_tile counts with the 1.408 mW of its own run
   PASS  lvs          7 of 7 items passed, 222 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: iso_tile
   PASS  ir           2 of 2 items passed, 276 s
           note: static, with ideal supplies: VDD at the 280 points of power.sources; VSS at the 192 points of power.sources
   PASS  mutants      2 of 2 items passed, 859 s
           note: survivor 10 (all): rtl/iso_tower_input.sv:38: 'beat_band == 2'(band)' stuck at 1, in the logic of u_tower_input.strip_band_valid
           note: survivor 96 (control): rtl/iso_sequencer.sv:108: u_sequencer.copy_timer[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 5)
   PASS  drc          3 of 3 items passed, 1354 s
           note: the deck ran on 170 of the die's 850 windows; --seed draws others
           note: 111967 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_latency_cycles=13 bench_event_cycles=214 bench_clean_event_cycles=196 synth_cells=11840 die_area_um2=81519 core_area_um2=81454 cell_area_um2=3168.9 wire_length_um=3.5536e+05 power_mw=24
   SIGNOFF PASS hallstatt_iso: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The Vt mix and insertion report (``scripts/vt_insertion_report.sh``), written again on the run's final
databases and hand-off with ``make handoff-report HANDOFF_RUN="run 27, release 1.0"`` after the run
(``make signoff`` writes it unnamed); its figures equal those of the run's own report line for line.
The machine's paths are left out of its header here:

.. code-block:: text

   Vt mix and clock insertion of Hallstatt-ISO

   run:       run 27, release 1.0
   databases: the checkout at commit 96b34f3 (runs/signoff.csv rewritten by the run), its final databases of both levels


   THRESHOLD-VOLTAGE MIX OF THE FUNCTIONAL CELLS (taps, fill and decap left out)
   level                           cells           SLVT            LVT            RVT  verdict
   iso_tile                        22099     288   1.3%    4369  19.8%   17442  78.9%  pass
   hallstatt_iso, own cells        20757     112   0.5%    2664  12.8%   17981  86.6%  pass
   chip (top and 12 tiles)        285945    3568   1.2%   55092  19.3%  227285  79.5%  pass
   limits: SLVT at most 25%, RVT at least 30%, at every level

   CLOCK INSERTION FROM clk_core TO EVERY FLOP (ps, the mean of each flop's early and late arrival)
   mode   corner flops                            count     min    mean     max    skew  verdict
   func   SS     iso_tile alone, from its pin      2561   281.8   292.0   315.9    34.1  pass
   func   SS     chip, hallstatt_iso's flops       3613   463.6   487.5   511.7    48.1  pass
   func   SS     chip, the tiles' flops           30732   473.0   496.8   529.9    56.9  pass
   func   SS     chip, every flop                 34345   463.6   495.8   529.9    66.3  pass
   func   FF     iso_tile alone, from its pin      2561   149.4   156.8   173.0    23.6  pass
   func   FF     chip, hallstatt_iso's flops       3613   264.6   283.7   319.8    55.2  pass
   func   FF     chip, the tiles' flops           30732   264.3   279.8   301.1    36.8  pass
   func   FF     chip, every flop                 34345   264.3   280.2   319.8    55.5  pass
   shift  SS     iso_tile alone, from its pin      2561   281.8   292.0   315.9    34.1  pass
   shift  SS     chip, hallstatt_iso's flops       3613   463.6   487.5   511.7    48.1  pass
   shift  SS     chip, the tiles' flops           30732   473.0   496.8   529.9    56.9  pass
   shift  SS     chip, every flop                 34345   463.6   495.8   529.9    66.3  pass
   shift  FF     iso_tile alone, from its pin      2561   149.4   156.8   173.0    23.6  pass
   shift  FF     chip, hallstatt_iso's flops       3613   264.6   283.7   319.8    55.2  pass
   shift  FF     chip, the tiles' flops           30732   264.3   279.8   301.1    36.8  pass
   shift  FF     chip, every flop                 34345   264.3   280.2   319.8    55.5  pass
   limits: insertion at most 595 ps, skew at most 100 ps

   vt_insertion_report: PASS

Figures
-------

All as in run 26 (record 18):

.. list-table::
   :header-rows: 1

   * -
     - ``iso_tile``
     - ``hallstatt_iso``
   * - setup, ``func``, SS / TT / FF
     - +14.9 / +108.2 / +153.2 ps
     - +6.2 / +131.5 / +194.9 ps
   * - hold, ``func``, SS / TT / FF
     - +15.8 / +6.8 / +5.5 ps
     - +19.9 / +11.8 / +4.9 ps
   * - setup at SS / hold at FF, ``shift``
     - +6.70 ns / +5.5 ps
     - +6.47 ns / +4.9 ps
   * - port skew, SS / TT / FF (at most 44.6 ps)
     - 23.9 / 19.5 / 16.3 ps
     - 24.2 / 31.1 / 36.0 ps
   * - clock slew at TT (at most 60 ps); data slew at SS (at most 320 ps)
     - 28.8 ps; 237 ps
     - 31.3 ps; 314 ps
   * - power at TT; die area
     - 1.408 mW; 4,815 um2
     - 24.93 mW; 81,519 um2
   * - flat timing of the chip
     -
     - setup +5.3 ps at SS, hold +4.6 ps at FF; insertion at most 529.9 ps, skew 66.3 ps at SS and
       55.5 ps at FF

Not done in this run
--------------------

- The physical ECO stays off (record 18). This run did not try it again.
- ``VIEW_PIN_SLEWS`` stays off, so the views' optimism against flat timing is that of run 26.
- The tile's mutant 5 survived here, as in every earlier run (29 of 30, within the bar of 26). The
  bench of commit ``7828928``, after the release, catches it; the release was not signed off again on
  that bench.
- The GDS files were not compared with run 26's; the 51 text views were, and equal them apart from
  their date lines.
