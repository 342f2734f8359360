Verification
============

The engine is verified at the top level by one self-checking testbench, ``tb/hallstatt_iso_tb.sv``,
written from the interface specification, independently of the RTL. It drives the
three input interfaces and the two result lanes, keeps its own model of the function and of the
configuration rule, and checks every result's id, flag and sum in order on each lane. The tile is
tested where it stands, as ``dut.u_tile_0`` of the same bench. The Python reference model in
``model/`` is a second, independent statement of the function; ``model/gen_cases.py`` writes its
vectors into ``tests/cases/``, and the bench checks the RTL against both.

Checks in every run
-------------------

- Every candidate gives exactly one result, in acceptance order per lane, with the model's id,
  isolated flag and sum.
- Result outputs hold their data while valid and not ready, and no result appears without a candidate.
- ``tower_ready`` is high in LOAD until the last beat and low in QUERY. The lanes are closed in LOAD
  and take at most one packet after their end-of-event packet.
- No packet or beat transfers at an edge that samples ``rst_n`` low, and no result at any such edge
  but the first. ``scan_out`` stays 0.
- A candidate that meets no contention and no back-pressure leaves exactly 13 cycles after the later
  of its acceptance and the start of QUERY.
- A watchdog ends a run that stops making progress.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - 13 events back to back, configuration packets in mid-event, uniform and uncontended events,
       and a tail with 92% result ready. Prints the latency and event figures and fails above 16 and
       504 cycles. Its activity gives power.
   * - ``test=backpressure``
     - one lane alone at one result a cycle, ready patterns 1,0 and 1,1,0 and random, and
       ``res0_ready`` low for 200 cycles while both lanes use tile 5 (lane 1 must finish inside the
       window)
   * - ``test=events``
     - back-to-back events with every valid held high, events opening with each packet kind, empty
       events, and the last candidates of an event reading the towers that the next map overwrites
   * - ``test=config``
     - both lanes writing one register in one event and in one cycle, changes at the tail of an event,
       radii 0 and 15, inner above outer, values above 15, ignored addresses, threshold edges, and
       inner 6 and then 7 with outer 9 on dense maps, with a candidate at the middle of every tile
   * - ``test=geometry``
     - outer radius 15, every tile corner, map edges, candidates partly and wholly off the map,
       reserved packets, saturation at 65535 and the clamp at zero
   * - ``test=reset``
     - resets of the minimum 8 cycles and longer from random states, started in every cycle of a
       candidate transfer and its pipeline and of a beat transfer, valid held through reset, an access
       in the first cycle after reset, and resets of the engine alone in LOAD and in QUERY. The
       reset configuration is read in two events without configuration packets after the first
       reset, and after resets in mid-QUERY that find written values in both sets, with threshold
       pairs at the reset values. In one of these lane 0 alone writes after the reset, where lane 1
       had written every register before it
   * - ``test=reset_edge``
     - resets of the engine alone that start while valid and ready are both high, in LOAD after 0
       and 40 beats and in QUERY with a candidate on one lane and a configuration packet on the other.
       No packet or beat may transfer at the first edge that samples ``rst_n`` low, and the packet or
       beat offered then is the first taken after the reset
   * - ``test=contention``
     - pairs accepted in one cycle for every tile and its neighbours, streams that always conflict
       (one a cycle, alternating), and priority kept across events
   * - ``test=cases``
     - the model's 8 events from ``tests/cases/``

All nine runs pass, and ``test=reset`` and ``test=reset_edge`` also with seeds 2 to 30.
The workload prints ``latency_cycles`` 13, ``event_cycles`` 214 and ``clean_event_cycles`` 196, at 120
beats an event.

Coverage and mutants
--------------------

Sign-off's coverage and mutants checks give the same figures at the top level in run 19, in a
later run of ``signoff run signoff/hallstatt_iso.toml --only lock,design,bench,coverage,mutants -j 4``
on commit ``e4c13ab``, and with release 1.2's reset values, on the copy that ``make eco-sources``
patches with ``eco/reset_values.patch``, in ``signoff run signoff/hallstatt_iso_eco.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit ``bd5063c``, and on the RTL of ``1d3fa41``, which
carries those values and closes the input ports in reset, and of ``7033f2c`` (``--only
design,bench,coverage,mutants -j 4`` and ``--only lock,design,bench,coverage,mutants -j 4``):

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
     - mutants check
   * - run 19 (``make signoff``)
     - 396 of 396
     - 118 of 118
     - 29 of 30
     - 19 of 20
     - 506 s
   * - commit ``e4c13ab``, 4 threads
     - 396 of 396
     - 118 of 118
     - 29 of 30
     - 19 of 20
     - 378 s
   * - commit ``bd5063c``, the change, 3 threads
     - 396 of 396
     - 118 of 118
     - 29 of 30
     - 19 of 20
     - 354 s
   * - ``1d3fa41`` (ports closed by ``rst_n``, reset values in the RTL), 4 threads
     - 396 of 396
     - 118 of 118
     - 29 of 30
     - 19 of 20
     - 342 s
   * - ``7033f2c`` (the strip's data registers load without ``rst_n``), 4 threads
     - 396 of 396
     - 118 of 118
     - 30 of 30
     - 19 of 20
     - 376 s

In the second run the five checks took 380 s (bench 45 s, coverage 47 s). A further run of the same
command on commit ``15591e6`` at 2 threads gave the same figures again (396 of 396 lines, 118 of 118
branches, 29 of 30 and 19 of 20 mutants, 649 s for the mutants check). The same two mutants survive in
every run up to ``1d3fa41``, the change's included, and sign-off's own equivalence attempt decided neither
of them. On ``7033f2c``, whose added signal moves the draw, mutant 10 is another site (``strip_column[3]``
stuck at 0 in the strip register's load), which sign-off proves equivalent, and mutant 97 (the same
``copy_timer[1]`` stuck at 0 as 96 before it) survives alone:

.. list-table::
   :header-rows: 1

   * - mutant
     - site
     - change
     - answer
   * - 10
     - ``rtl/iso_tower_input.sv:38``
     - ``beat_band == 2'(band)`` stuck at 1 in ``strip_band_valid``, for band 2 only
     - proof ``band_select``
   * - 96
     - ``rtl/iso_sequencer.sv:108``
     - output of the ``copy_timer[1]`` register stuck at 0 at every load (the nonzero test, the
       decrement, the hold and the compare with 1)
     - proof ``copy_timer``

Neither change shows at a port in legal operation:

- Mutant 10 opens the clock gate of the band-2 load register on the spine for every beat instead of
  the band-2 beats alone. A tile writes a column only while its own ``load_valid`` is high, and the
  mutant leaves those selects alone. Each such cycle follows a band-2 beat, which the register has
  taken in both designs, so every tile still stores exactly its own beats.
- Mutant 96 makes the copy timer skip states (16, 15, 12, 11, 8, 7, 4, 3, 0), so the active set is
  loaded 8 cycles after QUERY ends instead of 16. The last candidate of an event loads its ``rho``
  product 3 cycles after QUERY ends, no packet is decoded until the next QUERY, and that QUERY starts
  at least 120 cycles later, so every candidate still sees the configuration that the interface
  specification gives. The 16 cycles leave room for the spare stages that closure may add, and that
  margin is not visible at the ports of this RTL.

A test at the ports can't catch either of them, and the bench may not reach inside the design
(``bench/inside``). Each mutant therefore has a formal proof that the original and the mutated top
give the same value at every port in every cycle. Both proofs are unbounded and both pass.

Proofs of the two survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/formal/run.sh NAME`` applies ``tests/formal/NAME.patch`` to a copy of the RTL, reads the
original and the copy with Yosys's slang frontend, builds a miter of the two tops and proves it with
SymbiYosys. ``make test`` runs both proofs and both fault runs (``tests/ci.sh``, steps
``formal-*``). A step fails when a tool is missing, when the patch does not apply and when the result
is anything but a proof, so a bounded or undecided result fails.

The proofs rest on these conditions:

- Both copies start with every register at 0, including the tower, FIFO and pipeline registers that
  have no reset. Reset is not assumed, and ``rst_n`` and the registered reset are free inputs in every
  cycle.
- ``scan_en`` is held at 0. In shift every column gate of a tile opens, and mutant 10 would then store
  the band register's extra beats. In the netlist those registers form the scan chains, which the
  RTL does not model.
- The kit's clock gate is modelled as its latch and AND gate (``tests/scan/clock_gate.v``), and every
  gated register becomes an enabled register on ``clk_core``. The run stops if a latch is left.
- Blocks that the mutation can't reach are cut out of both copies. Their inputs are compared like
  ports in every cycle, and their outputs become inputs that the copies share. A cut block is the same
  in both designs and its inputs are proven equal, so it gives the same outputs. Its free outputs also
  cover any start state of its own registers.

.. list-table::
   :header-rows: 1

   * - proof
     - logic kept in both copies
     - method
     - result, run time
   * - ``band_select``
     - ``iso_tower_input`` and every tile's ``iso_tower_store`` and query registers
     - ABC signal correspondence (``&lcorr``, ``&scorr -F 6``), then ``pdr``
     - PASS, 20 s
   * - ``copy_timer``
     - sequencer, configuration, lanes, issue, sidebands, gather, and every tile's query registers and
       annulus mask
     - k-induction in ``smtbmc`` with Yices, depth 10
     - PASS, 146 s

For ``copy_timer`` the miter also compares every register of the kept logic, which makes the
induction close. The copy timer, the active set, ``lane1_written`` and the tiles' radius registers
differ between the copies for part of each drain, so they are compared through views instead
(``tests/formal/copy_timer_probes.sv``, bound into ``hallstatt_iso``). The original maps its timer
onto the mutant's values, and shows its pending set as the active set and 0 as ``lane1_written`` from
the mutant's copy until its own. The same file states invariants of the original, which the induction
proves along with the miter:

- The copy timer is at most 16, and QUERY is off while it runs.
- The beats taken since QUERY ended plus the timer are at most 16. In QUERY the beat count is 0 and
  ``tower_ready`` is low, so QUERY can't start again while a copy is due.
- The beat column is at most 9 and the band at most 2.
- A lane that has ended holds no decoded candidate. While the timer runs, neither lane holds a decoded
  candidate or a configuration write, and nothing is issued.
- Once the timer is at 13 or below, the gather takes no ``rho`` product.

Each proof was seen to fail on a mutation that does change a port (``tests/formal/run.sh NAME
--fault``, run by ``tests/ci.sh``):

.. list-table::
   :header-rows: 1

   * - proof
     - fault
     - result, run time
   * - ``band_select``
     - ``tests/faults/band_select_wrong_band.patch``: the band-2 register takes the band-1 beats
     - FAIL with a counterexample at step 4, where the towers of ``u_tile_8`` differ, 119 s
   * - ``copy_timer``
     - ``tests/faults/copy_timer_early.patch``: the active set is loaded 2 cycles after QUERY ends,
       while the last candidates still read ``rho``
     - induction fails (UNKNOWN) with the gather's pileup terms differing, 22 s

The ``copy_timer`` fault is refused by a failed induction, not by a trace from reset. A trace from
reset that shows the port difference must first load a whole map of 120 beats, which is deeper than
the base case of 10 cycles. The proofs cover these two mutants exactly as the patches write them, and no other draw
of sign-off's mutants.

Sign-off's ``[[mutants.keep]]`` simulates a module as written, with no mutant inside, and its
documented use is a module whose delays are its function. It would drop every mutant of
``iso_tower_input`` and ``iso_sequencer`` rather than these two, and it is not a record of a proof,
so we do not use it. The two mutants stay survivors in sign-off's report, within its bars (4 of 30 and
6 of 20), and the proofs above are their answer.

A hand-made set of 19 control mutants was also run on scratch copies of the RTL while the bench was
written. 17 were caught. The two survivors moved the copy from 16 to 15 cycles and removed the drain
counter before LOAD. Both only change internal margins, because the tower-load path to the tile
registers is long enough that LOAD starting earlier still finds every query done.

The reset setting was changed by hand in the same way, on scratch copies of the patched
``iso_config``, and ``test=reset`` was run on each. It fails on release 1.1's reset values (1, 9, 0, 32), on ``alpha``
27 or 24, ``rho`` 7 and ``outer_r2`` 8 as reset values, on a pending set or ``lane1_written`` that
keeps its value through reset, and on either clock gate without its reset enable. It passes with
``outer_r2`` reset to 11. No squared tower distance is 11 or 12, so an outer radius of 10, 11 or 12
selects the same towers, and no test at the ports can tell them apart. Every run of the bench fails
on the old values at the first result of its event 0.

The tile
~~~~~~~~

Sign-off's bench for the tile is this bench with the tile standing as ``dut.u_tile_0``; only that copy
carries the mutant. Up to run 27 (release 1.0) it ran the workload alone, and one mutant of 30 survived
there in every run: mutant 5, bit 1 of ``inner_r2`` stuck at 0 in the comparison of the inner squared
radius with squared distance 5 (``rtl/iso_annulus_mask.sv:51``, the towers one row and two columns
away, or two rows and one column). It shows only when the inner squared radius is 6 or 7, which no
run of the bench wrote: the mutant then reads 4 or 5 and keeps those towers in the ring. All eight runs
passed on it (its sign-off build, run by hand with each run's plusargs).

Commit ``7828928`` adds three events to ``test=config``: the configuration writes inner 6 and outer 9,
the next event runs on a dense map with a candidate at the middle of every tile and writes inner 7,
and the last runs with it. The tile's bench now runs ``test=config`` beside the workload
(``designs/iso_tile.json``). ``signoff run --only design,bench,gatesim,coverage,mutants -j 4`` on that
commit, with run 27's netlists, gave:

.. list-table::
   :header-rows: 1

   * - level
     - bench and gate-level runs
     - lines and branches
     - mutants, all modules
     - mutants, control logic
   * - ``iso_tile``
     - passed (2 runs; 4 gate-level items)
     - 76 of 76, 9 of 9
     - 30 of 30, mutant 5 caught by ``test=config``
     - 20 of 20
   * - ``hallstatt_iso``
     - passed (8 runs; 16 gate-level items)
     - 396 of 396, 118 of 118
     - 29 of 30 (mutant 10 survives)
     - 19 of 20 (mutant 96 survives)

The top's two survivors are those above, with their proofs. The workload's figures are unchanged (latency 13 cycles, event
214 and 196, as the workload itself is unchanged), and the release's own sign-off ran on the bench
before this change.

Own checks
----------

These cover what sign-off does not measure, and each was seen to fail on a deliberate fault in
``tests/faults/``:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - fault it was seen to fail on
   * - ``tests/fourstate/run.sh``
     - four-state simulation in Icarus: no control output unknown from the first reset edge
     - result valid without its reset
   * - ``tests/formal/run.sh``
     - the top's two surviving mutants change no port (unbounded proofs against the original)
     - a band-2 register that takes the band-1 beats; the active set loaded 2 cycles after QUERY
   * - ``tests/scan/run.sh``
     - scan shift through every chain of the final netlists, length and inversion as traced
     - one scan input tied
   * - ``scripts/check_floorplan.py``
     - utilization, aspect, pin sides, orientation, channel width, no cell in a channel but buffers,
       inverters and physical cells, M6 straps of both supplies in every band of rows, chains, layers
     - one pin moved to the wrong edge (tile); a NAND2 planted in a row channel, and the north channel's
       VDD straps taken out (top)
   * - ``scripts/check_placed.sh``
     - unconstrained endpoints, names that match nothing, loose macros, unconnected supplies
     - an SDC naming a missing port
   * - ``scripts/flat_timing.sh``
     - flat setup and hold of the chip in func, shift and with ``scan_en`` free, at SS and FF
     - a missing tile SPEF, nets without parasitics, an unlinked tile, ``scan_en`` held
   * - ``scripts/clock_insertion.sh``
     - insertion at most 595 ps and skew within 100 ps over every flop, tiles included
     - a forced source latency, a loaded clock leaf
   * - ``scripts/vt_mix.py``
     - SLVT at most 25% and RVT at least 30% of a level's functional cells
     - a copy with cells swapped to SLVT
   * - ``scripts/model_vs_flat.sh``
     - every signal pin of every tile, setup and hold at SS, TT and FF in ``func`` and ``shift``, on the
       tile's views and flat; fails where a view reads more slack than flat timing by over 1.0 ps, and
       reports the pessimism over the 20 worst pins each way, split by cause
     - a missing top SPEF, a truncated top SPEF, views with every check 20 ps low
   * - ``scripts/top_model_vs_flat.sh``
     - every port of ``hallstatt_iso``, setup and hold at SS, TT and FF in ``func`` and ``shift``, on the
       block's hand-off views in a one-instance wrapper and flat; fails where a view reads more slack
       than flat timing by over 1.0 ps, and reports the pessimism over the 20 worst ports each way, split
       by cause. It shares its sessions and procedures with ``scripts/model_vs_flat.sh``
       (``scripts/model_common.sh`` and ``.tcl``)
     - an SS view truncated to 3,000 lines, views with every check 20 ps low
   * - ``scripts/check_views.sh``
     - every hand-off view read into OpenROAD: LEF and Liberty, both netlists linked, SPEF annotation,
       SDC read without a warning, GDS cells and outline, corner order of the models
     - a SPEF with every tenth net dropped, an FF model that is the SS one, an SDC that sources a file,
       a LEF without VDD, an SDC naming a missing pin, a top GDS with the tile emptied
   * - ``scripts/vt_insertion_report.sh``
     - Vt mix of each level and of the chip, insertion and skew at SS and FF in both modes, per level
       and flat, with the run and commit
     - a tile copy with a third of its RVT cells swapped to SLVT, an FF SPEF with nets dropped
