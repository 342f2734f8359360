# Hallstatt-ISO

Hallstatt-ISO is the isolation-sum engine of one phi sector of a Level-1 correlator trigger ASIC.
Each event it stores a 24 eta by 40 phi map of calorimeter Et and charged pT in twelve tiles of
8 by 10 towers, and answers up to 128 track-pointed candidates on two valid/ready lanes. Each tile
sums the towers inside the candidate's annulus, and the top combines the partial sums, subtracts the
candidate's own pT and the pileup estimate, and flags the candidate isolated against a programmable
fraction of its pT. It is hardened on ASAP7 at 1.12 GHz (0.892 ns at SS, 0.63 V, 100 C) as twelve
instances of the tile `iso_tile` and the top `hallstatt_iso`.

![routed top](doc/images/hallstatt_iso_route.png)

The routed top, run 24 (240.2 by 339.4 um): twelve tiles in three columns and four rows, the spine
across the middle and the strip along the north edge. The load buses run down the columns on M7 over
the three northern tile rows (pink), one gcell column each, with their repeaters in the row channels
and on the spine. Picture from `flow/hallstatt_iso/save_image.tcl`, as `make top-image` draws it.

## Targets and measured results

Figures are from run 24 (commit `7a1aae9`) unless the row names another run.

| target | limit | tile | top | from |
|---|---|---|---|---|
| setup, func | 0.892 ns, slack >= 0 | SS +14.9, TT +108.2, FF +153.2 ps | SS -2.5 (open), TT +133.3, FF +195.5 ps | sign-off |
| hold, func | slack >= 0 | SS +15.8, TT +6.8, FF +5.5 ps | SS +14.4, TT +9.9, FF -26.9 ps (open) | sign-off |
| setup / hold, shift at 10 ns | slack >= 0 | SS +6.70 ns / FF +5.5 ps | SS +6.45 ns / FF -26.9 ps (open) | sign-off |
| uncertainty, derates | 27 / 8 ps, 5% | sdc passed | sdc passed | sign-off |
| mean clock arrival at the registers, the port budgets' reference | | 292.0 ps SS (tile alone) | 534.0 ps SS, 394.2 ps TT, 314.1 ps FF | hand-off SDC |
| port skew from the registers' mean | 44.6 ps | 23.9 ps | 63.4 ps SS, 85.8 ps TT, 98.3 ps FF (open) | sign-off |
| clock slew at TT | 60 ps | 28.8 ps | 96.5 ps, 26 pins (open) | sign-off |
| data slew | 320 ps | 237 ps | 311 ps | sign-off |
| insertion, chip pin to any flop | <= 595 ps | 292 ps (tile alone) | 597.4 ps flat at SS (open) | `scripts/flat_timing.sh` |
| skew over all flops | <= 100 ps | 34 ps (tile alone) | 95.3 ps flat at SS, 127.7 ps at FF (open) | `scripts/flat_timing.sh` |
| flat timing, func | slack >= 0 | | setup -13.1 ps SS, hold -39.5 ps FF (open) | `scripts/flat_timing.sh` |
| latency, uncontended | <= 16 cycles | | 13 | bench workload |
| event time, uniform | <= 504 cycles | | 214 (clean event 196) | bench workload |
| Vt mix | SLVT <= 25%, RVT >= 30% | RVT 78.9%, LVT 19.8%, SLVT 1.3% | RVT 87.6%, LVT 11.1%, SLVT 1.4% | `scripts/vt_mix.py` |
| utilization, tile | 60% | 64.3% routed, 57% placed | | sign-off; run 8 |
| tile aspect | near square | 1.00 (69.39 um) | | |
| channels | <= 12 um, repeaters only | | 8 um; placed: buffers and inverters only; final: 3 hold buffers (HB4xp67) in one channel (open) | `scripts/check_floorplan.py` |
| die area | tile <= 4,900 um2, top <= 83,000 um2 | 69.39 x 69.39 um (4,815 um2) | 240.2 x 339.4 um (81,519 um2) | sign-off goals |
| static IR drop | tile 1.0%, top 2.0% | 0.22% | 0.62% VDD, 0.78% VSS | sign-off ir |
| power, workload at TT | | 1.408 mW | 24.48 mW | sign-off power |
| routing layers | tile M1-M6, top M1-M7 | routing passed | routing passed | sign-off |
| DRC, LVS | clean | clean, 0 routing violations | clean, 0 routing violations | sign-off |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 29 of 30, 20 of 20 | 100%, 29 of 30, 19 of 20 | sign-off |
| cells | ceilings 72,000 and 48,000 | 18,330 synthesized | 11,157 own cells (24,533 placed) | sign-off size |
| scan | 4 chains a tile, 8 at the top | 4 x 640 to 641 | 8 x 4,291 to 4,295, shift simulation passed | `tests/scan/run.sh` |

## Status

The design is **not signed off**. The closing `make signoff` (run 24, a clean checkout of `2c1c184`
continued at `7a1aae9` from the top's ECO, runs/16_closing_run.rst) gives:

- `iso_tile`: **SIGNOFF PASS**, also with `--release`.
- `hallstatt_iso`: **SIGNOFF FAIL** in that run, on three checks, each now a row of `signoff/pending`
  with its figure and what limits it:
  - slack: setup at SS -2.5 ps on 6 endpoints (`res1_ready` into the result buffer's clock-gate
    enables), hold at FF -26.9 ps on 34 endpoints in `func` and `shift` (`res0_ready` and `res1_ready`
    into the result buffers' registers);
  - clocks: port skew 63.4 ps at SS, 85.8 at TT and 98.3 at FF (at most 44.6; the result buffers'
    registers come late), and clock slew at TT 96.5 ps on 26 pins (at most 60);
  - electrical: nothing fails any more, and the run failed only on the pending row left from run 19,
    which is now removed.

  With the pending rows now committed, `signoff run --only slack,clocks,electrical` on run 24's
  build reads slack and clocks OPEN and electrical PASS. The other 25 checks passed in run 24, but no
  whole run was made with those rows, so the top's verdict stands as FAIL.
- The project's checks in `make signoff`: 14 passed and 5 failed. Besides the top's sign-off and the
  flat timing, insertion and Vt/insertion report (all on the figures below), the floorplan check of
  the final top fails on three hold buffers (`HB4xp67`, delay buffers placed by hold
  repair) in the column channel between `u_tile_11` and `u_tile_10`, where the plan admits
  repeaters and clock buffers only.
- Flat timing of the chip (`scripts/flat_timing.sh`, run 24) misses setup at SS by 13.1 ps at 17
  endpoints (run 19: -123.8 ps at 70) and hold at FF by 39.5 ps at 95 endpoints (run 19: +6.9 ps).
  Insertion is 597.4 ps at SS (limit 595) and skew 127.7 ps at FF (limit 100), both set by the
  result buffers' registers.

What closed since run 19: the top's data slew (the load buses repeated in the row channels and on
M7 over the tiles, worst 311 ps against 320), the detailed route of those buses (one M7 column each,
0 violations, record 15), the ECO stage without a full reroute (record 13, and record 16 for its
global route), content-based make, and most of the flat setup miss. What did not: the top's clock
(port skew, one leaf's slew, insertion and skew over the whole chip), which the leaf clustering and
step buffers of the clock tree stage moved rather than closed, and with it the hold and setup of the
result-buffer ports. The last complete run in which the top's slack and port skew passed is run 19
(commit `bfa1ae7`: setup +9.5 ps, hold +6.9 ps, port skew 32.6 ps at FF), with the data slew and flat
setup open.

Other open points:

- The tiles' and the top's timing views are written with ideal edges at their pins and without
  derates on their checks, so timing on them is optimistic. In run 24, over the 20 worst paths, the
  tiles' views read 12.5 to 85.3 ps of setup at SS too much into the tiles (run 19: 65 to 183 ps,
  record 10), and the top's views 28.0 to 45.9 ps of setup at SS and 22.7 to 30.6 ps of hold at FF
  too much at its inputs (`doc/integration.rst`).
  The flow's fix for the tile (`VIEW_PIN_SLEWS`) is off, because the top's global placement diverged
  on such views.
- Two mutants survive at the top. No test at the ports reaches them, and the assertions that would
  are rejected by the synthesis frontend and by Icarus (`doc/verification.rst`).
- The tile's hold margin at FF is 5.5 ps.

## Release 1.0

Release 1.0 is commit `7a1aae9`, built by run 24. Its `make signoff` took 106 min from a clean
checkout of `2c1c184` to the top's ECO, where it stopped (GRT-0116), and then 57 min for the ECO at
`7a1aae9` and 50 min from the top's final stage through the hand-off, the sign-off and the project's
checks (`7a1aae9` changes `flow/hallstatt_iso/eco_route.tcl` and documents only). `signoff run
--release` then gave:

| level | plain run | `--release` |
|---|---|---|
| `iso_tile` | SIGNOFF PASS | SIGNOFF PASS (27 passed) |
| `hallstatt_iso` | SIGNOFF FAIL (slack, clocks, electrical) | SIGNOFF FAIL (26 passed; slack, clocks, electrical) |

The open items are those of the status above, with the same figures. `make handoff` in that run wrote
every view listed below, and `scripts/check_views.sh` read them back: it passed, and the slacks it read equal sign-off's in both modes at every corner.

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
