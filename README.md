# Hallstatt-ISO

Hallstatt-ISO is the isolation-sum engine of one phi sector of a Level-1 correlator trigger ASIC.
Each event it stores a 24 eta by 40 phi map of calorimeter Et and charged pT in twelve tiles of
8 by 10 towers, and answers up to 128 track-pointed candidates on two valid/ready lanes. Each tile
sums the towers inside the candidate's annulus, and the top combines the partial sums, subtracts the
candidate's own pT and the pileup estimate, and flags the candidate isolated against a programmable
fraction of its pT. It is hardened on ASAP7 at 1.12 GHz (0.892 ns at SS, 0.63 V, 100 C) as twelve
instances of the tile `iso_tile` and the top `hallstatt_iso`.

![routed tile](doc/images/iso_tile_route.png)

The routed tile (69.4 by 69.4 um, every signal pin on the south edge), from `make tile-route-image`.

## Status

The design is **not signed off**. The tile `iso_tile` gives `SIGNOFF PASS`. The top `hallstatt_iso`
has been routed to GDS and run through the whole sign-off, which gives {TOP_VERDICT}. The figures below
come from commit `{COMMIT}` and the runs listed in `runs/runs.rst`; `signoff/pending` lists each open
item with its figure.

- Tile: run 8 of the runs table, signed off again on its unchanged GDS after the RTL freeze (12 min
  with 4 jobs), figures in `runs/signoff.csv`.
- Top: run 16, routed clean, GDS merged with the tile's. {TOP_SUMMARY}
- Chip clock: a balanced top tree of our own (clock gates in their registers' band, one driver a tile,
  step buffers to a common target, clock nets on M6 and M7, the outer tiles' clocks guided over the
  inner tiles). {CLOCK_SUMMARY}
- The RTL is frozen at commit `16fabf6`. Coverage is 100% of lines and branches at both levels, and
  CI runs the bench, coverage and mutants on every landing.
- `make signoff` (every level from a clean checkout to GDS, then sign-off and the project's own
  checks) has not been run end to end. Its stages were run one by one: the tile from synthesis to GDS
  took about 45 min with 8 threads in its last full run, the top from synthesis to GDS about
  {TOP_FLOW_TIME} with 8 to 12 threads, the tile's sign-off 12 min and the top's {TOP_SIGNOFF_TIME}.
- Known weaknesses: make's stage rules follow file dates, not contents, and a change to a flow's
  `config.mk` does not restart its stages (a stale date once rebuilt the tile's views from its placed
  database, run 13); the tile's hold margin at FF is 5.5 ps; the tile's own insertion (226 to 277 ps in
  its Liberty) is above the 180 to 230 ps first planned.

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

Builds go to `build/`, which is never committed.
