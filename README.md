# Hallstatt-ISO

Hallstatt-ISO is the isolation-sum engine of one phi sector of a Level-1 correlator trigger ASIC.
Each event it stores a 24 eta by 40 phi map of calorimeter Et and charged pT in twelve tiles of
8 by 10 towers, and answers up to 128 track-pointed candidates on two valid/ready lanes. Each tile
sums the towers inside the candidate's annulus, and the top combines the partial sums, subtracts the
candidate's own pT and the pileup estimate, and flags the candidate isolated against a programmable
fraction of its pT. It is hardened on ASAP7 at 1.12 GHz (0.892 ns at SS, 0.63 V, 100 C) as twelve
instances of the tile `iso_tile` and the top `hallstatt_iso`.

![routed top](doc/images/hallstatt_iso_route.png)

The routed top, run 27 (240.2 by 339.4 um): twelve tiles in three columns and four rows, the spine
across the middle and the strip along the north edge. The load buses run down the columns on M7 over
the three northern tile rows (pink), one gcell column each, with their repeaters in the row channels
and on the spine. Picture from `flow/hallstatt_iso/save_image.tcl`, as `make top-image` draws it.

## Targets and measured results

Figures are from run 27, the release run (commit `96b34f3`, runs/19_release_run.rst), unless the row names
another run. Run 26 (runs/18_closing_run.rst) gave the same figures in every row.

| target | limit | tile | top | from |
|---|---|---|---|---|
| setup, func | 0.892 ns, slack >= 0 | SS +14.9, TT +108.2, FF +153.2 ps | SS +6.2, TT +131.5, FF +194.9 ps | sign-off |
| hold, func | slack >= 0 | SS +15.8, TT +6.8, FF +5.5 ps | SS +19.9, TT +11.8, FF +4.9 ps | sign-off |
| setup / hold, shift at 10 ns | slack >= 0 | SS +6.70 ns / FF +5.5 ps | SS +6.47 ns / FF +4.9 ps | sign-off |
| uncertainty, derates | 27 / 8 ps, 5% | sdc passed | sdc passed | sign-off |
| mean clock arrival at the registers, the port budgets' reference | | 292.0 ps SS (tile alone) | 487.5 ps SS, 357.7 ps TT, 283.7 ps FF | sign-off clocks |
| port skew from the registers' mean | 44.6 ps | 23.9 ps | 24.2 ps SS, 31.1 ps TT, 36.0 ps FF | sign-off |
| clock slew at TT | 60 ps | 28.8 ps | 31.3 ps | sign-off |
| data slew | 320 ps | 237 ps | 314 ps | sign-off |
| insertion, chip pin to any flop | <= 595 ps | 292 ps (tile alone) | 529.9 ps flat at SS | `scripts/clock_insertion.sh` |
| skew over all flops | <= 100 ps | 34 ps (tile alone) | 66.3 ps flat at SS, 55.5 ps at FF | `scripts/clock_insertion.sh` |
| flat timing, func | slack >= 0 | | setup +5.3 ps SS, hold +4.6 ps FF | `scripts/flat_timing.sh` |
| latency, uncontended | <= 16 cycles | | 13 | bench workload |
| event time, uniform | <= 504 cycles | | 214 (clean event 196) | bench workload |
| Vt mix | SLVT <= 25%, RVT >= 30% | RVT 78.9%, LVT 19.8%, SLVT 1.3% | RVT 86.6%, LVT 12.8%, SLVT 0.5% | `scripts/vt_mix.py` |
| utilization, tile | 60% | 64.3% routed, 57% placed | | sign-off; run 8 |
| tile aspect | near square | 1.00 (69.39 um) | | |
| channels | <= 12 um, repeaters only | | 8 um; buffers (hold buffers included) and inverters only, placed and final | `scripts/check_floorplan.py` |
| die area | tile <= 4,900 um2, top <= 83,000 um2 | 69.39 x 69.39 um (4,815 um2) | 240.2 x 339.4 um (81,519 um2) | sign-off goals |
| static IR drop | tile 1.0%, top 2.0% | 0.22% | 0.60% VDD, 0.82% VSS | sign-off ir |
| power, workload at TT | | 1.408 mW | 24.93 mW | sign-off power |
| routing layers | tile M1-M6, top M1-M7 | routing passed | routing passed | sign-off |
| DRC, LVS | clean | clean, 0 routing violations | clean, 0 routing violations | sign-off |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 29 of 30, 20 of 20; 30 of 30 with the bench of `7828928` | 100%, 29 of 30, 19 of 20 | sign-off; `signoff run --only` for `7828928` |
| cells | ceilings 72,000 and 48,000 | 18,330 synthesized | 11,157 own cells (20,757 placed) | sign-off size |
| scan | 4 chains a tile, 8 at the top | 4 x 640 to 641 | 8 x 4,291 to 4,295, shift simulation passed | `tests/scan/run.sh` |

## Status

Both levels give **SIGNOFF PASS** in run 27, also with `--release`, and so does every project check of
`make signoff` (21 of 21 steps passed). Run 27 is one `make signoff` from a clean checkout of `96b34f3`,
the release commit, in one pass (runs/19_release_run.rst). It repeats run 26 exactly: the same routing
violations at every iteration, the same three threshold-voltage swaps, and the same sign-off figures at
both levels. Run 26 had reached them only through a continuation at `96b34f3` after its physical ECO
failed (runs/18_closing_run.rst).

What closed the top (runs/17_banded_clock_tree.rst): the top's register tree had been rooted in the
north strip, so the spine's ungated registers, the result buffers' among them, took their clock 150 um up
and back. Each band now has a branch of its own, the registers a branch clocks directly get leaves of at
most 32 registers over 32 um with the driver at the centre, and clock gates whose registers are all
early are raised as a whole. Against run 24: setup at SS from -2.5 to +6.2 ps, hold at FF from -26.9 to
+4.9 ps, port skew at FF from 98.3 to 36.0 ps, clock slew at TT from 96.5 to 31.3 ps, flat setup from
-13.1 to +5.3 ps, flat hold from -39.5 to +4.6 ps, flat insertion from 597.4 to 529.9 ps and skew at FF
from 127.7 to 55.5 ps.

Open points:

- The physical ECO (`ECO_PHYSICAL` 1: port-register clock swaps and hold repair on the routed
  database, routed incrementally) is off in release 1.0, where the routed database takes
  threshold-voltage swaps only (3 in run 27). Run 26's ECO had failed because a router in a later
  session holds the routed clock wires to the clock tree's non-default rule at the pins: run 27's
  routed top, routed again unchanged, read 1,231 spacing markers, and 0 with the rules taken off.
  Commit `e81cee9` takes them off in the ECO, and in run 28 (a continuation of run 27's routed
  database, runs/20_eco_route_rules.rst) the ECO routed incrementally to 0 violations in 10 min, both
  levels passed sign-off and every project check, and the top's hold at FF rose from 4.9 to 5.9 ps
  (flat from 4.6 to 5.9 ps), setup at SS going from 6.2 to 5.9 ps. `ECO_PHYSICAL` stays 0 until a
  clean `make signoff` with it on, and its hold buffers are HB4xp67 cells, which the flow's other
  stages bar (`*xp*`); whether the ECO should keep to that list is open.
- The tiles' and the top's timing views are written with ideal edges at their pins and without derates
  on their checks, so timing on them is optimistic. In run 27 (as in run 26), over the 20 worst paths, the tiles' views
  read 11.2 to 72.0 ps of setup at SS too much into the tiles, mostly from the pin slew and the derates,
  and 17.4 to 30.3 ps out of them; the top's views read 29.8 to 41.6 ps of setup at SS and 17.3 to 24.4 ps
  of hold at FF too much at its inputs, and 8.9 to 15.4 and 10.2 to 17.9 ps at its outputs, mostly from
  the derates (`doc/integration.rst`). The flow's fix for the tile (`VIEW_PIN_SLEWS`) is off, because the
  top's global placement diverged on such views.
- Two mutants survive at the top; neither can show at a port, and sign-off's mutants run without RTL
  assertions (`doc/verification.rst`). The tile's one survivor of release 1.0 (mutant 5, bit 1 of the
  inner squared radius stuck at 0 in one comparison) is caught by the configuration events that
  `7828928` adds to the bench, after the release.
- The top's hold margin at FF is 4.9 ps in sign-off and 4.6 ps flat in release 1.0 (5.9 ps and 5.9 ps
  with run 28's physical ECO); the tile's is 5.5 ps.
- The channel check counts the library's hold buffers (`HB`) with the buffers that the plan admits in a
  channel, since `fb25c61`; run 24's three hold buffers in the south row channel, which failed it then,
  would pass it now. The final databases of runs 26 and 27 have no `HB` cell at all (their ECO made no
  hold repair); run 28's 256 passed it.

## Release 1.0

Release 1.0 is commit `96b34f3`, built by run 27. Its `make signoff` ran from a clean clone of that
commit under `env -i` with an empty home, with 14 threads on the 15-core machine, from 21:57 to
00:12 UTC (8,097 s, 2 h 15 min), and ended `signoff: 21 passed, 0 failed`. `signoff run --release`
then ran on its build:

| level | plain run (in `make signoff`) | `--release` |
|---|---|---|
| `iso_tile` | SIGNOFF PASS (26 passed) | SIGNOFF PASS (27 passed, 585 s) |
| `hallstatt_iso` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, 1,357 s) |

`make handoff` in that run wrote every view listed below, and `scripts/check_views.sh` read them back
(it passed, and the slacks it read equal sign-off's in both modes at every corner of both levels). The
51 text views (Liberty, LEF, netlists, SPEF, SDC) equal run 26's apart from their date lines; the GDS
files were not compared. Open items of the release, with their figures, are the open points above.

After the release, `7828928` adds configuration events to the bench (the tile's mutant 5 is caught),
and `e81cee9` mends the physical ECO, which stays off by default (run 28); the other later commits
change documents and records only.

## Hand-off

`make handoff` writes, for each level, into `build/handoff/`:

- GDS (the top with its tiles merged), and a LEF abstract with pins, obstructions and supply pins;
- Liberty at SS, TT and FF, each written in a session with only its corner;
- the Verilog netlist, one without physical cells for simulation and one with them for LVS;
- SPEF of the final routing for each timing corner (ASAP7 has one set of RC rules);
- SDC by mode (`func`, `shift`) and corner that reads on its own, the port references resolved to
  numbers.

`scripts/check_views.sh` reads every view back into OpenROAD, `scripts/vt_insertion_report.sh` writes
the Vt mix and insertion report, and `scripts/top_model_vs_flat.sh` compares the top's views with flat
timing at its ports. `doc/integration.rst` has the chip team's notes.

![routed tile](doc/images/iso_tile_route.png)

The routed tile (69.4 by 69.4 um, every signal pin on the south edge), from `make tile-route-image`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; sizes in `iso_pkg.sv` |
| `tb/` | the self-checking top-level testbench (eight runs) |
| `model/` | the Python reference model, its tests, and the generator of `tests/cases/` |
| `tests/` | vectors, deliberate faults and the project's own check scripts' benches |
| `constraints/` | SDC of both levels and the mode files of sign-off |
| `flow/` | ORFS configurations, Tcl hooks and the Python floorplan generators of both levels |
| `scripts/` | the project's own checks (floorplan and scan targets, placed constraints) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's targets |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (sign-off of every level), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3 with
pytest. `.ci/run` installs pytest and the Debian packages it uses.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks (the test command that CI calls) |
| `make tile-place`, `tile-route`, `tile-final` | the tile through placement, routing, GDS |
| `make tile-abstract` | the tile's LEF and Liberty at SS, TT and FF |
| `make top-place`, `top-route`, `top-final` | the top, from the tile's views |
| `signoff run signoff/iso_tile.toml` | sign-off of the tile, then of the top with `signoff/hallstatt_iso.toml` |
| `make handoff` | GDS, LEF with supplies, Liberty at SS, TT and FF, simulation and LVS netlists, SPEF and SDC by mode and corner of each level, in `build/handoff/` |
| `make handoff-check`, `handoff-report` | the view check (`scripts/check_views.sh`) and the Vt mix and insertion report |
| `make signoff` | every level from a clean checkout to GDS, then the command's sign-off and the project's checks |
| `make top-image`, `tile-route-image` | pictures of the placed and routed top (in `build/hallstatt_iso/images/`, the routed one copied to `doc/images/`) and of the routed tile (`doc/images/`) |

Builds go to `build/`, which is never committed.
