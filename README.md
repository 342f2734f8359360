# Hallstatt-ISO

Hallstatt-ISO is the isolation-sum engine of one phi sector of a Level-1 correlator trigger ASIC.
Each event it stores a 24 eta by 40 phi map of calorimeter Et and charged pT in twelve tiles of
8 by 10 towers, and answers up to 128 track-pointed candidates on two valid/ready lanes. Each tile
sums the towers inside the candidate's annulus, and the top combines the partial sums, subtracts the
candidate's own pT and the pileup estimate, and flags the candidate isolated against a programmable
fraction of its pT. It is hardened on ASAP7 at 1.12 GHz (0.892 ns at SS, 0.63 V, 100 C) as twelve
instances of the tile `iso_tile` and the top `hallstatt_iso`.

![routed top](doc/images/hallstatt_iso_route.png)

The routed top, run 34 (240.2 by 339.4 um): twelve tiles in three columns and four rows, the spine
across the middle and the strip along the north edge. The load buses run down the columns on M7 over
the three northern tile rows (pink), one gcell column each, with their repeaters in the row channels
and on the spine. Picture from `flow/hallstatt_iso/save_image.tcl`, as `make top-image` draws it.

## Targets and measured results

Figures are from run 34, the `make signoff` of commit `e7a07bd` (runs/23_eco_timing.rst), unless the
row names another run. The tile is the same as in releases 1.0 and 1.1 (runs 27 and 32), item for item.
Run 34 is not signed off at the top (below); run 38, the current flow's ECO on run 34's routed top,
gives the figures in the last column where it measured them (a blank cell there was not measured).

| target | limit | tile | top, run 34 | top, run 38 | from |
|---|---|---|---|---|---|
| setup, func | 0.892 ns, slack >= 0 | SS +14.9, TT +108.2, FF +153.2 ps | **SS -11.3 ps** (23 endpoints), TT +123.7, FF +188.3 ps | SS +10.7, TT +126.8, FF +186.1 ps | sign-off |
| hold, func | slack >= 0 | SS +15.8, TT +6.8, FF +5.5 ps | SS +28.2, TT +17.9, FF +5.3 ps | SS +32.5, TT +19.7, FF +10.2 ps | sign-off |
| setup / hold, shift at 10 ns | slack >= 0 | SS +6.70 ns / FF +5.5 ps | SS +6.41 ns / FF +5.3 ps | SS +6.44 ns / FF +10.2 ps | sign-off |
| uncertainty, derates | 27 / 8 ps, 5% | sdc passed | sdc passed | | sign-off |
| mean clock arrival at the registers, the port budgets' reference | | 292.0 ps SS (tile alone) | 496.9 ps SS, 365.9 ps TT, 291.1 ps FF | | sign-off clocks |
| port skew from the registers' mean | 44.6 ps | 23.9 ps | 23.3 ps SS, 15.9 ps TT, 19.6 ps FF | 23.7 ps SS, 16.1 ps TT, 20.1 ps FF | sign-off |
| clock slew at TT | 60 ps | 28.8 ps | 29.6 ps | | sign-off |
| slew, every pin | 320 ps data, 60 ps clock | 237 ps | no pin within 13.1 ps of its limit (worst `u_tile_8/clk_core`, 46.9 of 60 ps) | | sign-off |
| insertion, chip pin to any flop | <= 595 ps | 292 ps (tile alone) | 531.3 ps flat at SS | 530.8 ps | `scripts/clock_insertion.sh` |
| skew over all flops | <= 100 ps | 34 ps (tile alone) | 68.3 ps flat at SS, 51.5 ps at FF | 67.5 ps at SS, 52.3 ps at FF | `scripts/clock_insertion.sh` |
| flat timing, func | slack >= 0 | | **setup -8.2 ps SS** (15 endpoints), hold +5.3 ps FF | setup +9.1 ps SS, hold +6.3 ps FF | `scripts/flat_timing.sh` |
| views against flat timing | no more slack than flat, 1.0 ps tolerance | +0.2 ps at worst, every run | +0.1 ps at worst, every run | | `scripts/model_vs_flat.sh`, `scripts/top_model_vs_flat.sh` |
| latency, uncontended | <= 16 cycles | | 13 | | bench workload |
| event time, uniform | <= 504 cycles | | 214 (clean event 196) | | bench workload |
| Vt mix | SLVT <= 25%, RVT >= 30% | RVT 78.9%, LVT 19.8%, SLVT 1.3% | RVT 81.7%, LVT 16.7%, SLVT 1.6% (23,154 cells) | RVT 82.4%, LVT 15.9%, SLVT 1.6% (24,201 cells) | `scripts/vt_mix.py` |
| utilization, tile | 60% | 64.3% routed, 57% placed | | | sign-off; run 8 |
| tile aspect | near square | 1.00 (69.39 um) | | | |
| channels | <= 12 um, repeaters only | | 8 um; buffers (hold buffers included) and inverters only, placed and final | | `scripts/check_floorplan.py` |
| die area | tile <= 4,900 um2, top <= 83,000 um2 | 69.39 x 69.39 um (4,815 um2) | 240.2 x 339.4 um (81,519 um2) | | sign-off goals |
| static IR drop | tile 1.0%, top 2.0% | 0.22% | 0.54% VDD, 0.87% VSS | 0.87% at worst | sign-off ir |
| power, workload at TT | | 1.408 mW | 25.62 mW | 25.67 mW | sign-off power |
| routing layers | tile M1-M6, top M1-M7 | routing passed | routing passed | | sign-off |
| DRC, LVS | clean | clean, 0 routing violations | clean, 0 routing violations | clean, 0 markers after the ECO's route | sign-off |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 30 of 30, 20 of 20 | 100%, 29 of 30, 19 of 20 | | sign-off |
| cells | ceilings 72,000 and 48,000 | 18,096 mapped | 11,157 own cells | | sign-off size |
| scan | 4 chains a tile, 8 at the top | 4 x 640 to 641 | 8 x 4,291 to 4,292, shift simulation passed | | `tests/scan/run.sh` |

## Status

Release 1.1 is not signed off at the top. Two builds were made, each a `make signoff` from a clean
clone with the lock beside it, and in both the tile gives **SIGNOFF PASS** and the top **SIGNOFF FAIL**:

| run | commit | top's misses | project steps |
|---|---|---|---|
| 32 | `d352b88` | hold at FF -22.7 ps at 69 shift paths in the result FIFO (physical ECO off) | 20 passed, 3 failed |
| 34 | `e7a07bd` | setup at SS -11.3 ps at 23 endpoints, the worst five from `tower_valid` into the strip's data registers, and the pending row for run 32's hold misses, which nothing fails under any more | 21 passed, 2 failed |

Run 34 closed what release 1.1 set out to do with the views: both comparisons with flat timing pass in
every corner and mode, the tiles' views within 0.2 ps (the 15 fF limit on the tiles' outputs, the third
attempt, ended the 11.6 ps of optimism at FF), the top's within 0.1 ps. The physical ECO closed the hold
misses (+5.3 ps at FF). Its setup miss came from the ECO's own timing: the swap pass read +12.0 ps where
sign-off read -11.3 ps, since its sessions timed the strip's clock leaves without their wires and
counted the port budgets from a reference register chosen before routing (runs/23_eco_timing.rst).

The flow after `e6bd720` mends both. On the routed tops of runs 32 and 34 its ECO gives sign-off setup
at SS +12.2 and +10.7 ps and hold at FF +7.6 and +10.2 ps (runs 37 and 38, continuations on a build's
routed database, not releases). Run 38's top passed every sign-off check but the record, which that side
run compared with run 32's figures (cell area 3,562.5 against 3,471.4 um2, and hold); the lock was not
applicable (no lock beside that clone), and the hierarchy check read run 34's tile sign-off placed
beside it. Flat timing passed (setup at SS +9.1 ps, hold at FF +6.3 ps), and the Vt mix is RVT 82.4%,
LVT 15.9%, SLVT 1.6% of 24,201 cells. No `make signoff` of that flow has been run: it is the next step,
and at 3 h 36 min it did not fit in the time left after run 34.

Open points:

- Release 1.1 at the top: a `make signoff` of the current commit, then `signoff run --release` on both
  levels.
- Hold inside the result FIFO needs about 90 ps of data delay at FF on its shift paths, since each entry's
  clock passes its clock gate (98.7 ps at FF) and comes 90 ps after the launching register's; the flow
  repairs it only on the routed RC, in the ECO.
- Two mutants survive at the top; neither shows at a port (`doc/verification.rst`).
- The channel check counts the library's hold buffers (`HB`) with the buffers that the plan admits in a
  channel; since `e7a07bd` the ECO no longer uses them.

## Release 1.1

Release 1.1's builds so far are runs 32 and 34 above (runs/22_release_1_1.rst, runs/23_eco_timing.rst).
Run 32's `make signoff` of `d352b88` ran from 07:25 to 10:38 UTC (11,542 s), run 34's of `e7a07bd` from
11:23 to 14:58 UTC (12,952 s), both at 14 threads on the 15-core machine. Run 32 was followed by
`signoff run --release` on each level; run 34 was not, since its plain verdict already failed at the top.

| level | run 32, plain | run 32, `--release` | run 34, plain |
|---|---|---|---|
| `iso_tile` | SIGNOFF PASS (27 passed, lock passed) | SIGNOFF PASS (28 passed, 441 s) | SIGNOFF PASS (27 passed, lock passed) |
| `hallstatt_iso` | SIGNOFF FAIL (28 passed, lock passed; slack: hold at FF) | SIGNOFF FAIL (29 passed; slack, 1,729 s) | SIGNOFF FAIL (28 passed, lock passed; slack: setup at SS, pending row) |

In run 34 every project step passed but the top's sign-off and flat timing, the deliberate faults of
each check among them. `make handoff` wrote every view listed below, and `scripts/check_views.sh` read
them back and passed.

The views against flat timing in run 34, as the two checks read them (doc/integration.rst, "The views
against flat timing"):

| views | compared | worst optimism | pessimism over the 20 worst, setup at SS | pessimism over the 20 worst, hold at FF |
|---|---|---|---|---|
| `iso_tile` (top on the tiles' views) | 2,628 pins a run in `func`, 93 in `shift` | +0.2 ps (TT and FF setup, `result_sum[10]`); run 32: +11.6 ps | 7.2 to 7.5 ps in, up to 0.6 ps out | 1.8 to 3.4 ps in, 1.2 to 2.0 ps out |
| `hallstatt_iso` (the chip on the top's views) | 325 ports a run in `func`, 274 in `shift` | +0.1 ps (TT setup in `shift`, `res1_valid`) | 0.2 to 1.5 ps in, up to 0.1 ps out | 0.2 to 10.4 ps in (median 0.4), 0.1 ps out |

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
