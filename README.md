# Hallstatt-ISO

Hallstatt-ISO is the isolation-sum engine of one phi sector of a Level-1 correlator trigger ASIC.
Each event it stores a 24 eta by 40 phi map of calorimeter Et and charged pT in twelve tiles of
8 by 10 towers, and answers up to 128 track-pointed candidates on two valid/ready lanes. Each tile
sums the towers inside the candidate's annulus, and the top combines the partial sums, subtracts the
candidate's own pT and the pileup estimate, and flags the candidate isolated against a programmable
fraction of its pT. It is hardened on ASAP7 at 1.12 GHz (0.892 ns at SS, 0.63 V, 100 C) as twelve
instances of the tile `iso_tile` and the top `hallstatt_iso`.

![routed top](doc/images/hallstatt_iso_route.png)

The routed top, run 32, the release 1.1 run (240.2 by 339.4 um): twelve tiles in three columns and four rows, the spine
across the middle and the strip along the north edge. The load buses run down the columns on M7 over
the three northern tile rows (pink), one gcell column each, with their repeaters in the row channels
and on the spine. Picture from `flow/hallstatt_iso/save_image.tcl`, as `make top-image` draws it.

## Targets and measured results

Figures are from run 32, the release 1.1 run (commit `d352b88`, runs/22_release_1_1.rst), unless the row
names another run. The tile is the same as in release 1.0 (run 27), item for item.

| target | limit | tile | top | from |
|---|---|---|---|---|
| setup, func | 0.892 ns, slack >= 0 | SS +14.9, TT +108.2, FF +153.2 ps | SS +4.5, TT +126.9, FF +183.1 ps | sign-off |
| hold, func | slack >= 0 | SS +15.8, TT +6.8, FF +5.5 ps | SS +17.8, TT +3.0 ps, **FF -22.7 ps** (69 endpoints) | sign-off |
| setup / hold, shift at 10 ns | slack >= 0 | SS +6.70 ns / FF +5.5 ps | SS +6.43 ns / **FF -22.7 ps** | sign-off |
| uncertainty, derates | 27 / 8 ps, 5% | sdc passed | sdc passed | sign-off |
| mean clock arrival at the registers, the port budgets' reference | | 292.0 ps SS (tile alone) | 495.1 ps SS, 364.1 ps TT, 289.4 ps FF | sign-off clocks |
| port skew from the registers' mean | 44.6 ps | 23.9 ps | 27.5 ps SS, 16.4 ps TT, 15.8 ps FF | sign-off |
| clock slew at TT | 60 ps | 28.8 ps | 32.5 ps | sign-off |
| data slew | 320 ps | 237 ps | 319 ps | sign-off |
| insertion, chip pin to any flop | <= 595 ps | 292 ps (tile alone) | 531.2 ps flat at SS | `scripts/clock_insertion.sh` |
| skew over all flops | <= 100 ps | 34 ps (tile alone) | 76.2 ps flat at SS, 64.8 ps at FF | `scripts/clock_insertion.sh` |
| flat timing, func | slack >= 0 | | setup +2.8 ps SS, **hold -22.7 ps FF** | `scripts/flat_timing.sh` |
| views against flat timing | no more slack than flat, 1.0 ps tolerance | **optimistic at 59 tile pins** in setup out of the tiles at TT and FF, up to 11.6 ps | within 1.0 ps everywhere | `scripts/model_vs_flat.sh`, `scripts/top_model_vs_flat.sh` |
| latency, uncontended | <= 16 cycles | | 13 | bench workload |
| event time, uniform | <= 504 cycles | | 214 (clean event 196) | bench workload |
| Vt mix | SLVT <= 25%, RVT >= 30% | RVT 78.9%, LVT 19.8%, SLVT 1.3% | RVT 82.0%, LVT 16.6%, SLVT 1.4% (22,904 cells) | `scripts/vt_mix.py` |
| utilization, tile | 60% | 64.3% routed, 57% placed | | sign-off; run 8 |
| tile aspect | near square | 1.00 (69.39 um) | | |
| channels | <= 12 um, repeaters only | | 8 um; buffers (hold buffers included) and inverters only, placed and final | `scripts/check_floorplan.py` |
| die area | tile <= 4,900 um2, top <= 83,000 um2 | 69.39 x 69.39 um (4,815 um2) | 240.2 x 339.4 um (81,519 um2) | sign-off goals |
| static IR drop | tile 1.0%, top 2.0% | 0.22% | 0.55% VDD, 0.87% VSS | sign-off ir |
| power, workload at TT | | 1.408 mW | 25.59 mW | sign-off power |
| routing layers | tile M1-M6, top M1-M7 | routing passed | routing passed | sign-off |
| DRC, LVS | clean | clean, 0 routing violations | clean, 0 routing violations | sign-off |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 30 of 30, 20 of 20 | 100%, 29 of 30, 19 of 20 | sign-off |
| cells | ceilings 72,000 and 48,000 | 18,096 mapped | 11,157 own cells | sign-off size |
| scan | 4 chains a tile, 8 at the top | 4 x 640 to 641 | 8 x 4,291 to 4,295, shift simulation passed | `tests/scan/run.sh` |

## Status

Release 1.1 (run 32, commit `d352b88`) gives **SIGNOFF PASS** for `iso_tile` and **SIGNOFF FAIL** for
`hallstatt_iso`, in the plain run and with `--release`. The top misses hold at FF by 22.7 ps at 69
endpoints, all of them shift paths inside the result FIFO (a register's output into the next entry's
scan input), in both modes, and flat timing finds the same misses. Everything else at the top passes,
setup at SS at +4.5 ps. The lock check passed at both levels. The release is therefore not signed off
at the top. `make signoff` ended `signoff: 20 passed, 3 failed` (top-signoff, flat-timing, model-vs-flat).

What release 1.1 changed (runs/21_view_tables.rst): the views of both levels are written as tables over
the slews at their pins with the block's own derates, late and early clock-to-output, capacitance
ranges and pin limits (doc/integration.rst, "Timing views"), and two project checks compare them with
flat timing at every pin in setup and hold at SS, TT and FF in both modes. The top's views read no more
slack than flat timing anywhere beyond the 1.0 ps tolerance. The top was built on the tiles' new views,
and its global placement, which had diverged on views with pin limits, converges since the load buses
are held from the placer's repair until they get their planned repeaters.

Where the hold misses come from: with views that no longer hide the tiles' own hold needs, the top took
3,186 hold buffers after its clock tree (2,258 in release 1.0), routed with a third more violations in
the first iteration, and after routing read 107.5 ps of setup and 17.3 ps of hold short of the global
route's estimate. The timing ECO, with its physical part off as in release 1.0, repaired setup by 103
threshold-voltage swaps and left hold.

Run 33 continued run 32's routed top with the physical ECO on (`ECO_PHYSICAL=1`, a continuation, not
a release): 425 hold buffers and resized cells, 850 nets routed again incrementally to no marker, then
108 threshold-voltage swaps. Sign-off of that top, run alone into a folder of its own, passed slack in
both modes at every corner, hold at FF +5.0 ps and setup at SS +3.3 ps (runs/22_release_1_1.rst). Its
verdict was FAIL on two items of the hierarchy and the record: levels (no run of the tile in that
folder) and record (its figures against the record of the release commit, which holds run 27's). Its
power figure, 8.7 mW against 25.6 mW in run 32, was not traced.

Open points:

- The top's hold at FF (-22.7 ps, 69 endpoints) in release 1.1. Run 33 shows the physical ECO closing it (+5.0 ps, setup at SS +3.3 ps) on the same routed
  database; a `make signoff` from a clean checkout with `ECO_PHYSICAL=1` has not been run. Its 425 hold
  buffers are HB4xp67 cells, which the other stages bar (`*xp*`), since the fill stage's session where
  the ECO runs does not apply the flow's cell list.
- The tiles' views read up to 11.6 ps (FF) and 4.7 ps (TT) more setup slack than flat timing at 59
  outputs of the tiles, on the top's longest nets, so `model-vs-flat` fails in release 1.1. The top's
  delay calculator takes a view's arc at its net's effective capacitance, while the tile's wire to the
  pin carries the whole load. After two attempts on the views (the tables, then the pin capacitances) a
  third puts a 15 fF `max_capacitance` on the tiles' outputs, under which run 27's top read at most
  0.6 ps; it came after the release and has not been through `make signoff`. Setup at FF keeps over
  150 ps of slack, and at SS these outputs are within 0.3 ps.
- The margins fell against release 1.0: top setup at SS from +6.2 to +4.5 ps and flat setup from +5.3
  to +2.8 ps, since the top now closes on views that are pessimistic by about 7 ps into the tiles.
- Two mutants survive at the top; neither shows at a port (`doc/verification.rst`).
- The channel check counts the library's hold buffers (`HB`) with the buffers that the plan admits in a
  channel.

## Release 1.1

Release 1.1 is commit `d352b88`, built by run 32 (runs/22_release_1_1.rst). Its `make signoff` ran from
a clean clone of that commit under `env -i` with an empty home and the specification's lock beside the
clone, with 14 threads on the 15-core machine, from 07:25 to 10:38 UTC (11,542 s, 3 h 12 min), in one pass, and
ended `signoff: 20 passed, 3 failed`. `signoff run --release` then ran on its build:

| level | plain run (in `make signoff`) | `--release` |
|---|---|---|
| `iso_tile` | SIGNOFF PASS (27 passed, lock passed) | SIGNOFF PASS (28 passed, 441 s) |
| `hallstatt_iso` | SIGNOFF FAIL (28 passed, lock passed; slack: hold at FF -22.7 ps) | SIGNOFF FAIL (29 passed; slack, 1,729 s) |

The three failed steps are the top's sign-off and flat timing, both on the hold misses above, and the
tiles' views against flat timing (59 pins, below). Every other project check passed, the deliberate
faults of each check among them (the views with checks 20 ps low failed both comparisons).
`make handoff` wrote every view listed below, and `scripts/check_views.sh` read them back and passed.

The views against flat timing in release 1.1, as the two checks read them (doc/integration.rst, "The
views against flat timing"):

| views | compared | worst optimism | pessimism over the 20 worst, setup at SS | pessimism over the 20 worst, hold at FF |
|---|---|---|---|---|
| `iso_tile` (top on the tiles' views) | 2,628 pins a run in `func`, 93 in `shift` | +11.6 ps at FF and +4.7 ps at TT (setup out of the tiles, 59 pins); within 1.0 ps in every other run | 7.2 to 7.5 ps in, up to 6.2 ps out | 1.0 to 3.4 ps in, 0.7 to 1.9 ps out |
| `hallstatt_iso` (the chip on the top's views) | 325 ports a run in `func`, 274 in `shift` | none (-0.0 ps at worst) | 0.2 to 2.1 ps in, 0.1 ps out | 0.2 to 14.4 ps in (median 0.5), 0.1 to 0.2 ps out |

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
files were not compared. Its open items were the physical ECO (off), the views' optimism against flat
timing (up to 72.0 ps into the tiles and 41.6 ps at the top's ports), two surviving top mutants and the
top's small margins (hold at FF +4.9 ps, setup at SS +6.2 ps).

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
