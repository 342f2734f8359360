# Hallstatt-ISO

Hallstatt-ISO is the isolation-sum engine of one phi sector of a Level-1 correlator trigger ASIC.
Each event it stores a 24 eta by 40 phi map of calorimeter Et and charged pT in twelve tiles of
8 by 10 towers, and answers up to 128 track-pointed candidates on two valid/ready lanes. Each tile
sums the towers inside the candidate's annulus, and the top combines the partial sums, subtracts the
candidate's own pT and the pileup estimate, and flags the candidate isolated against a programmable
fraction of its pT. It is hardened on ASAP7 at 1.12 GHz (0.892 ns at SS, 0.63 V, 100 C) as twelve
instances of the tile `iso_tile` and the top `hallstatt_iso`.

![routed top](doc/images/hallstatt_iso_route.png)

The routed top, run 39 (240.2 by 339.4 um): twelve tiles in three columns and four rows, the spine
across the middle and the strip along the north edge. The load buses run down the columns on M7 over
the three northern tile rows (pink), one gcell column each, with their repeaters in the row channels
and on the spine. Picture from `flow/hallstatt_iso/save_image.tcl`, as `make top-image` draws it.

## Targets and measured results

Figures are from run 51, the `make signoff NUM_CORES=8` of commit `310d567`'s databases
(runs/31_spare_reach.rst; not a release, Status), unless the row names another run. The tile's layout
is run 45's, equal to release 1.2's base tile.

| target | limit | tile | top | from |
|---|---|---|---|---|
| setup, func | 0.892 ns, slack >= 0 | SS +5.4, TT +102.5, FF +150.8 ps | SS +1.6, TT +20.1, FF +29.8 ps (`rst_n` to `cand0_ready` at each) | sign-off |
| hold, func | slack >= 0 | SS +23.2, TT +11.8, FF +8.9 ps | SS +29.7, TT +19.2, FF +9.2 ps | sign-off |
| setup / hold, shift at 10 ns | slack >= 0 | SS +6.69 ns / FF +8.9 ps | SS +3.83 ns / FF +9.2 ps | sign-off |
| uncertainty, derates | 27 / 8 ps, 5% | sdc passed | sdc passed | sign-off |
| mean clock arrival at the registers, the port budgets' reference | | 289.7 ps SS (tile alone) | 476.0 ps SS, 351.1 ps TT, 281.2 ps FF | sign-off clocks |
| port skew from the registers' mean | 44.6 ps | 11.4 ps | 24.4 ps SS, 16.8 ps TT, 13.7 ps FF | sign-off |
| clock slew at TT | 60 ps | 30.1 ps | 30.0 ps | sign-off |
| slew, every pin | 320 ps data, 60 ps clock | 229.4 ps | data 308 ps at worst (`wire3528/A`, SS), clock 41.1 ps (`u_tile_11/clk_core`, TT) | sign-off |
| capacitance at the tiles' outputs | 15 fF, the tile view's limit | | 7.9 fF at worst (`u_tile_9/result_valid`, FF) | sign-off |
| insertion, chip pin to any flop | <= 595 ps | 290 ps (tile alone) | 528.3 ps flat at SS | `scripts/clock_insertion.sh` |
| skew over all flops | <= 100 ps | 22 ps (tile alone) | 80.6 ps flat at SS, 30.1 ps at FF | `scripts/clock_insertion.sh` |
| flat timing, func and shift | slack >= 0 | | setup +1.6 ps SS, hold +9.2 ps FF | `scripts/flat_timing.sh` |
| views against flat timing | no more slack than flat, 1.0 ps tolerance | +0.3 ps at worst (`model_vs_flat.sh`, every run) | +0.0 ps at worst (every run, the paths from `rst_n` to the readys included) | `scripts/model_vs_flat.sh`, `scripts/top_model_vs_flat.sh` |
| latency, uncontended | <= 16 cycles | | 13 | bench workload |
| event time, uniform | <= 504 cycles | | 214 (clean event 196) | bench workload |
| Vt mix | SLVT <= 25%, RVT >= 30% | RVT 79.1%, LVT 19.4%, SLVT 1.5% (22,428 cells) | RVT 85.2%, LVT 13.6%, SLVT 1.3% (23,850 cells); chip RVT 79.6%, SLVT 1.5% (292,986 cells) | `scripts/vt_mix.py`, `scripts/vt_insertion_report.sh` |
| utilization, tile | 60% | 65.0% routed, 57% placed (run 8) | | sign-off; run 8 |
| tile aspect | near square | 1.00 (69.39 um) | | |
| channels | <= 12 um, repeaters only | | 8 um; buffers and inverters only in all 14 channels, final | `scripts/check_floorplan.py` |
| spare reach | a cluster within 25 um of every logic cell | | 23.3 um at worst (`wire11514`), final | `scripts/check_floorplan.py` |
| die area | tile <= 4,900 um2, top <= 83,000 um2 | 69.39 x 69.39 um (4,815 um2) | 240.2 x 339.4 um (81,519 um2) | sign-off goals |
| static IR drop | tile 1.0%, top 2.0% | 0.21% | 0.51% VDD, 0.92% VSS | sign-off ir |
| power, workload at TT | | 1.424 mW | 25.79 mW (the twelve tiles' 17.09 mW included) | sign-off power |
| routing layers | tile M1-M6, top M1-M7 | routing passed | routing passed | sign-off |
| DRC, LVS | clean | clean, 0 routing violations | clean, 0 routing violations, 0 markers after both ECOs' routes | sign-off |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 30 of 30, 20 of 20 | 100%, 30 of 30, 19 of 20 | sign-off |
| cells | ceilings 72,000 and 48,000 | 18,096 logic cells (18,330 mapped) | 11,140 own cells (11,832 mapped) | sign-off size |
| scan | 4 chains a tile, 8 at the top | 4 x 643 to 644 | 8 x 4,312 to 4,314, shift simulation passed | `tests/scan/run.sh` |

## Status

The RTL at this commit differs from release 1.1's in two ways:

- `cand0`, `cand1` and `tower` are closed in the cycle in which `rst_n` is low: each ready is its flop
  AND `rst_n`, and the lanes' push and the tower take use the gated ready. Release 1.1 lets a packet,
  configuration write, end-of-event packet or beat transfer at the first edge that samples `rst_n` low
  and then drops it, against the requirement that no port accepts a transfer while the logic behind it
  is in reset.
- The configuration registers reset to the planned physics setting (`inner_r2` 1, `outer_r2` 10, `rho`
  6, `alpha` 26; release 1.1: 1, 9, 0, 32), the change that release 1.2 was to make in metal.

Its function passes `.ci/run` (which calls `make test`) from a clean clone under `env -i` with an empty
home (`4d20071`: 21 of 21 steps in 1,088 s, bench 9 of 9 runs with `test=reset_edge`, coverage 100% of
lines and branches, mutants 30 of 30 and 19 of 20, the survivor proved harmless).

Its layout is run 51 (runs/31_spare_reach.rst): the tile of run 45, equal to release 1.2's base tile
in `base/manifest.json`; the top of run 47 from synthesis through the route stage
(runs/29_reset_port_close.rst); and the final stage of `310d567`, built again on run 47's routed
database. That stage's ECO (`flow/hallstatt_iso/port_eco.tcl`) builds the `tower_ready` gate again,
which run 47 alone had missed by 11.19 ps at SS, and moves the three repair buffers that run 47's route
stage had put beyond the spare clusters' planned reach to within it (`spare_reach.tcl`).

`make signoff NUM_CORES=8` ran on these databases in a clone of `310d567`, with the specification's
lock beside it, and ended `signoff: 28 passed, 0 failed`: `iso_tile` **SIGNOFF PASS** (27 passed),
`hallstatt_iso` **SIGNOFF PASS** (29 passed, `levels` included), the lock check passing at both, and all
of the project's own checks. At SS the top reads setup +1.6 ps (`rst_n` to `cand0_ready`) and hold
+29.7 ps, at FF hold +9.2 ps; flat timing (`scripts/flat_timing.sh`) reads the same and passes in every
mode. The top's views read at most +0.0 ps of optimism against flat timing, the paths from `rst_n` to
the readys included, and the tile's +0.3 ps. The farthest cell from a spare cluster is 23.3 um away
(`wire11514`), against 25 um planned. The hand-off views passed `scripts/check_views.sh`, the Vt and
insertion report passed, and the scan shift passed on all eight top chains.

`signoff run --release` then ran on the same databases, each level with its own `--out`: `iso_tile`
**SIGNOFF PASS** (28 passed, `record` included, 772 s) and `hallstatt_iso` **SIGNOFF PASS** (30 passed,
1,237 s). The release bars pass, but the build they judged was not made from a clean clone (below).

![routed top, run 51](doc/images/hallstatt_iso_route_run51.png)

Run 51's routed top, from `make top-image` on its final database (same outline, tiles and spine as
release 1.1's).

This is not a release: the databases were built at several commits (run 47's top at `7033f2c`, the
final stage at `310d567`) and the build folder was carried over from the main checkout, not made by one
`make signoff` from a clean clone. Release 1.1 (`940c056`, run 39) is the last release, and it has the
reset defect above.

Open points:

- The paths from `rst_n` to the three readys cross the block in the cycle, between the specification's
  budgets: 65 ps inside the block to `cand*_ready` and 150 ps to `tower_ready` at SS (the interface
  notes derive them). They are the tightest paths of the design: sign-off reads `cand0_ready` +1.6 ps,
  `cand1_ready` +4.4 ps and `tower_ready` +7.8 ps at SS, and no other endpoint under +20.2 ps. The lanes'
  gates are within a few ps of what the kit's fastest cells give.
- Flat timing (`scripts/flat_timing.sh`) counts the port budgets from the register nearest the mean
  clock arrival over every register, the tiles' included (490.9 ps at SS), while sign-off and the
  interface notes count them over the top's own registers (476.0 ps). Flat timing is therefore about
  14 ps stricter than the specification at the inputs and as much looser at the outputs. The check is
  unchanged; the final stage's swap pass gave the inputs the margin to meet it (record 30).
- The final stage rebuilds the `tower_ready` gate on the routed database, so the placed and routed
  databases of the earlier stages still hold the gate that `port_close.tcl` builds. `port_eco.tcl`
  repeats the incremental route and its checks of `eco_route.tcl` and the swap list's application of
  `eco.tcl`, and `tower_gate.tcl` two helpers of `port_close.tcl`: sharing them changes the inputs of
  the route and place stages, so it waits for the next full build. The ECO's guards on unrouted nets,
  route markers, a missing route report, no M7 run and the spare reach were seen to fail on bad inputs,
  but only in scratch sessions of their procedures, not in the stage (record 31); the antenna guard
  cannot fire on this kit, and the guard on a missing swap list was not tried.
- The spare clusters are spread over the logic's extent at global placement, and the final stage moves
  what repair puts beyond their reach. A placement that spread them over each band's full width would
  need no move; it waits for the next full build.
- The strip's data registers load on the take without `rst_n`, since `rst_n` cannot reach their 160
  enables in the north within its budget. They have no valid bit of their own, so a word loaded at an
  edge that samples `rst_n` low is never taken by a tile, and no beat is counted.
- Finding R1 is open: on release 1.2's base the top's global-route estimate read the worst routed
  endpoint 70.0 ps better than the routed extraction (25 ps asked), and its routed ECO changed 223 cells
  (200 asked). On run 47 the two agreed within 0.3 ps on its worst endpoint; the cell count of its
  routed ECOs is 41 (route stage) and 5 rebuilt, 3 moved and 3 and 8 swaps (final stage).
- The routed ECO's port-clock pass measures port skew from the port registers' mean, and sign-off from
  the mean over all registers: on release 1.2's base the flow read the strip's registers at 26 ps where
  sign-off read 43.5 ps at FF against 44.6 ps (record 27). Run 51 reads 24.4 ps at SS in sign-off.
- Hold inside the result FIFO (R2, in part): on release 1.2's base before its routed ECO the 1,084 scan
  inputs of both FIFOs met hold at FF by +15.3 ps with capture at most 19.1 ps after launch, but 892 of
  them are driven by a hold buffer, so "without hold buffers" is not shown.
- The Vt and insertion report's heading names the checkout's commit at the time of the report, not the
  commit that built the databases.
- One mutant survives sign-off's draw at the top on this RTL (`copy_timer[1]` stuck at 0), and `make
  test` proves that it changes no port (`tests/formal/`, `doc/verification.rst`).

## Release 1.2 (not made)

Release 1.2 was a new base with spare cells at both levels, closed before routing, with the reset
configuration changed in metal alone. Its base closed (run 42, **SIGNOFF PASS** at both levels, also with
`--release`; base revision `bcdfd61`, manifest `base/manifest.json`), and the metal-only change (run 43)
signed off OPEN on the M1 freeze, which it did not meet: the V1 vias of the 50 rerouted nets moved M1 by
42 enclosure slivers of 18 by 11 nm. No `make signoff` of the release ran. The RTL at this commit carries
the new reset values itself, so the next layout needs no metal change. The change's patch and scripts
stay in the tree but out of the build and of `make test`, and run at `f8b67a9` on the base of `bcdfd61`:
`eco/` (patch, `metal_eco.tcl`, `eco.mk`), `base/manifest.json`, `signoff/hallstatt_iso_eco.toml`,
`scripts/eco_plan.py`, `scripts/base_manifest.py`, `scripts/m1_mask.py`, `scripts/spare_inventory.py`
and their faults in `tests/faults/`. Records 25 to 28 in `runs/` give the base and the change. The spare
clusters stay in the flow of both levels.

## Release 1.1

Release 1.1 is commit `940c056`, built by run 39 (runs/24_release_1_1_signoff.rst). Its `make signoff
NUM_CORES=14` ran from a clean clone of that commit under `env -i` with an empty home and the
specification's lock beside the clone, alone on the 15-core machine, from 16:37 to 19:34 UTC
(10,620 s, 2 h 57 min) in one pass, and ended `signoff: 23 passed, 0 failed`. `signoff run --release`
then ran on each level from its build, the two side by side:

| level | plain run (in `make signoff`) | `--release` |
|---|---|---|
| `iso_tile` | SIGNOFF PASS (27 passed, lock passed) | SIGNOFF PASS (28 passed, lock and record passed, 447 s) |
| `hallstatt_iso` | SIGNOFF PASS (29 passed, lock passed) | SIGNOFF PASS (30 passed, lock and record passed, 1,483 s) |

`make handoff` wrote every view listed below, and `scripts/check_views.sh` read them back and passed,
with sign-off's slacks at every corner in both modes. Against release 1.0 no margin was given away: top
setup at SS +10.7 ps (1.0: +6.2), hold at FF +10.2 ps (+4.9), flat +9.1 and +6.3 ps (+5.3 and +4.6), the
tile unchanged (+14.9 and +5.5 ps).

The views against flat timing in run 39, as the two checks read them (doc/integration.rst, "The views
against flat timing"); optimism is the view's slack less the flat slack, pessimism the reverse over the
20 worst pins each way (most to least):

| views | compared | worst optimism | pessimism, setup at SS | pessimism, hold at FF |
|---|---|---|---|---|
| `iso_tile` (top on the tiles' views) | 2,628 pins a run in `func`, 93 in `shift` | +0.2 ps (TT and FF setup, `result_sum[10]`) | 7.2 to 7.5 ps in, up to 0.6 ps out | 1.8 to 3.4 ps in, 1.2 to 2.0 ps out |
| `hallstatt_iso` (the chip on the top's views) | 325 ports a run in `func`, 274 in `shift` | +0.1 ps (TT setup in `shift`, `res1_valid`) | 0.2 to 0.7 ps in, up to 0.1 ps out | 0.2 to 10.3 ps in (median 0.9), up to 0.1 ps out |

The top's sign-off slack into the tiles is below the flat slack on the same 20 worst paths, by 7.2 to
7.5 ps at SS in `func`. Each comparison failed, as it must, on views with their checks lowered by 20 ps.

Earlier builds of release 1.1, each a `make signoff` from a clean clone with the lock beside it, failed
at the top and led to the flow of `940c056`:

| run | commit | top's misses | what mended them |
|---|---|---|---|
| 32 | `d352b88` | hold at FF -22.7 ps at 69 shift paths in the result FIFO (physical ECO off) | `e7a07bd`: the physical ECO on, its hold repair held to the flow's dont-use list |
| 34 | `e7a07bd` | setup at SS -11.3 ps at 23 endpoints behind `tower_valid` (flat -8.2 ps), where the ECO's swap pass had read +12.0 ps | `e6bd720`: the ECO's sessions time the strip's clock leaves with their wires and choose the port budgets' reference on the routed clock; hold margin 16 ps |

Both views already compared within tolerance in run 34: the 15 fF limit on the tiles' outputs, the
third attempt, ended run 32's 11.6 ps of optimism at FF (runs/23_eco_timing.rst).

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
| `tb/` | the self-checking top-level testbench (nine runs) |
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
| `make signoff` | every level from a clean checkout to GDS, then the command's sign-off and the project's checks; `NUM_CORES` (8) threads for every step but the top's route stage, which takes `TOP_ROUTE_CORES` (14) |
| `make top-image`, `tile-route-image` | pictures of the placed and routed top (in `build/hallstatt_iso/images/`, the routed one copied to `doc/images/`) and of the routed tile (`doc/images/`) |

Builds go to `build/`, which is never committed.
