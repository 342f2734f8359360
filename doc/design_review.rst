Design review
=============

The design plan was reviewed once, before design work began, by reviewers who
had no part in it and were given only the requirements and the plan. Each
worked concrete cases through the plan with one focus: ordinary operation (O),
limits, errors and mode changes (L), or budgets (B). They recomputed its budgets
and reported only faults they could show with a failing case. The plan was then
fixed. A second set of cases (S) came later from reading the fixed plan, and
each of them showed a real fault in it.

The last column names the bench run (by its ``+test=`` plusarg), the sign-off
check or the project's own script that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - ``res*_ready`` was registered before use, so a result was taken twice or
       lost when ready went 1 then 0.
     - serious
     - Handshake inputs may pass one level of handshake logic, and
       ``res*_ready`` drives the pop directly.
     - bench run test=backpressure (random ready with the patterns 1,0 and
       1,1,0, each id once and in order)
   * - O2
     - The packet after an end-of-event transferred while ``ready`` was still
       high and was issued against the old map or configuration.
     - serious
     - The lane closes when its end-of-event is decoded. The one packet that
       follows waits in the skid buffer until the next QUERY, and its latency
       counts from the start of QUERY.
     - bench run test=events (back-to-back events with valid held, next event
       opening with a configuration packet while the other lane lags)
   * - O3
     - Uniform candidates conflict in about 40% of pairs, so the 175-cycle
       event did not hold for the workload.
     - serious
     - Event time restated from the beats and the issue rate, now about 200
       cycles clean, 214 uniform and 264 worst with ``TILE_PHI`` at 10. The
       window shrank to 7 by 7 (L5), which lowers conflicts. The latency
       figure is taken over uncontended candidates.
     - bench run test=workload (``event_cycles``, ``clean_event_cycles``,
       ``latency_cycles``) against the sign-off goals
   * - O4
     - A configuration packet on one lane gave the other lane's candidates old
       or new values depending on internal priority, which the ports cannot
       show.
     - serious
     - Configuration is double-buffered and takes effect from the next event,
       with one configuration an event and a rule for writes from both lanes.
     - bench run test=config (each register written from both lanes in one
       event and in one cycle, checked against the model)
   * - O5
     - Gather selection logic sat in a hop that was budgeted as wire.
     - minor
     - Each tile has its own gather register stage, followed by selection and
       the add.
     - top synthesis timing of the gather stages at SS (runs table)
   * - O6
     - The annulus shape depended on ``TILE_PHI`` (clipped at 3 for 6 and 7).
     - minor
     - Covered by L5.
     - model tests at ``TILE_PHI`` 6 to 10 (``model/test_model.py``)
   * - O7
     - 16 credits equal the issue-to-pop loop once the spare stages are used.
     - minor
     - 20 credits a lane (result register and a 19-entry FIFO).
     - bench run test=backpressure (one lane at one result a cycle with ready
       high)
   * - L1
     - A configuration barrier drained the pipeline and pushed the other lane's
       latency to 18 to 20 cycles.
     - serious
     - No barrier. Configuration is double-buffered (O4).
     - bench run test=workload (latency figure with configuration packets
       mid-event)
   * - L2
     - A lane with priority but no credit blocked the other lane for as long as
       its result lane was held.
     - serious
     - A lane requests issue only when it can issue, and priority applies among
       requesting lanes only.
     - bench run test=backpressure (``res0_ready`` low for 200 cycles while
       both lanes hit one tile, lane 1 still issuing)
   * - L3
     - Registered ``ready`` and the reset stages let ports transfer for up to 4
       cycles into reset.
     - serious
     - ``cand0_ready``, ``cand1_ready`` and ``tower_ready`` are each their
       ready flop ANDed with ``rst_n``, so no packet or beat transfers at an
       edge that samples ``rst_n`` low. ``res*_valid`` comes from flops that
       ``rst_n`` clears at the first such edge. A result taken there is
       delivered to the sorter and forgotten by the engine, which loses
       nothing.
     - bench run test=reset (minimum-length resets started in each cycle of a
       transfer, handshakes counted at each port) and bench run
       test=reset_edge (resets started while valid and ready are high on
       ``cand0``, ``cand1`` and ``tower``, no handshake at the first reset
       edge, the offered packet or beat taken first after the reset)
   * - L4
     - A reset of the engine alone while the sources run mid-event leaves maps
       and candidates one event apart.
     - serious
     - None in the engine, since the tower stream has no frame marker.
       ``rst_n`` is asserted with the sources' resets, and the specification
       states the engine-only behaviour.
     - bench run test=reset (engine-only reset in LOAD and in QUERY)
   * - L5
     - With ``TILE_PHI`` 6 or 7 the window clip cut the annulus, so the result
       depended on the tile size.
     - serious
     - The radius registers are 4 bits. An annulus never passes 3 towers and
       always fits 2 by 2 tiles.
     - bench run test=geometry (``outer_r2`` 15, tile corners, map edges) and
       the model tests at ``TILE_PHI`` 6 to 10
   * - L6
     - Shift paths behind clock gates got no hold repair, because OpenSTA passes
       no edge through an ICG held in test.
     - minor
     - The flow's SDC leaves ``scan_en`` free. Only sign-off's modes hold it.
     - sign-off timing, hold in shift mode at FF, and the project's scan shift
       simulation
   * - L7
     - With ``tower_valid`` only reaching a flop, beat 0 of the next event got
       in during QUERY.
     - minor
     - ``tower_ready`` falls from a next state that sees ``tower_valid`` at the
       last beat.
     - bench run test=events (``tower_valid`` held high across events, beats
       counted)
   * - B1
     - The 710 ps stage budget left out the kit's clock to Q, setup and clock
       derate. The tree fitted two stages only on LVT.
     - serious
     - Budgets derived from the kit (650 ps in a tile, 595 between levels, 580
       into an enable). The tile contract is n + 5 with three stages for mask
       and tree on RVT, and the latency plan is 13 of 16.
     - tile synthesis and placement at SS with RVT first (runs table), then
       sign-off timing of the tile, setup at SS
   * - B2
     - Stage 8 put the four-way add and ``rho`` x count in series, about
       1,160 ps on RVT.
     - serious
     - ``rho`` x count has its own stage.
     - top synthesis timing of the gather stages at SS (runs table)
   * - B3
     - A cell ceiling at twice the estimate lets synthesis reach three times it
       under the 1.5 size ratio.
     - not adopted
     - The ceiling guards against a runaway synthesis. It stands at twice the
       planned estimates of 24,000 a tile and 16,000 at the top, because
       synthesis settings alone move the count by half or more. ``TILE_PHI``
       was set against placed cells, and the measured sizes stay well under
       the estimates.
     - cell counts of the first synthesis and placement (runs table)
   * - B4
     - The limits do not bound insertion delay or skew.
     - not adopted
     - Sign-off's clock figures count one level's registers only, so a bound
       there would not measure the requirement, which includes the tiles. The
       project's flat script measures both against 595 ps and 100 ps.
     - the project's flat insertion and skew script at SS and FF
   * - B5
     - The spine height did not follow from its stated rule.
     - minor
     - Spine height derived from the top's cells and the buses along it, about
       20 um, and decided at the first top global route.
     - top global route congestion (runs table)
   * - B6
     - The outer tiles' query registers cannot sit beside their pins.
     - minor
     - The register sets sit in the spine opposite each column, and the outer
       hops are up to about 200 um.
     - top placement timing of the hops (runs table)
   * - B7
     - The 2% IR share assumed a feed that gave 2.7% at 1.6 W/mm\ :sup:`2`.
     - minor
     - Each bump's pad area on the M9 straps is a power source, and the power
       density is estimated at the first placement.
     - sign-off ``ir`` check of the top
   * - S1
     - The active ``rho`` could change while the last candidates of an event
       were still in the gather arithmetic, since the copy came as the engine
       left QUERY.
     - serious
     - The pending set is copied 16 cycles after the engine leaves QUERY.
     - bench run test=config (a configuration change whose end-of-event packet
       follows the last candidate at once)
   * - S2
     - Sign-off does not check the shift timing of flops behind clock gates.
       With ``scan_en`` held at 1, OpenSTA gives the gated registers no clock
       edge.
     - serious
     - The project's flat timing script adds a shift run with ``scan_en`` free
       on the final layout at SS and FF, and fails on any violation or
       unclocked scan flop. Sign-off's own shift mode also times the gated
       registers, since it reads the clock gate without its test condition.
     - the project's flat timing script, shift run at SS and FF
   * - S3
     - Port delays referred to the clock pin leave out the neighbours' insertion
       of about 450 ps. An input path then really needs 400 + 450 + 43 + 27 =
       920 ps against the 892 ps period, and outputs are pessimistic by the
       same amount.
     - serious
     - Every port delay is set through the sign-off tool's ``at_mean_arrival``,
       which refers it to the mean arrival at the block's registers after the
       tree, in the flow and in sign-off.
     - sign-off ``sdc`` and ``clocks`` checks at both levels
   * - S4
     - Configuration writes took effect in decode order, while the plan
       promised acceptance order. A lane held back by its results decodes its
       packet late.
     - serious
     - Lane 1's write of a register stands whenever both lanes write it in one
       event, else lane 0's last write. One lane-1 bit a register holds this,
       and the copy clears it.
     - bench run test=config

Finding from the first full pass
--------------------------------

The first full pass (run 19) showed one fault of the plan itself.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The plan blocked placement in every channel and sent the tower-load
       buses (about 480 wires) from the north strip to the spine in one
       unbuffered cycle. The router put them on M2 and M3 for up to 150 um, so
       90 pins exceeded the library's slew limit at SS and flat setup at SS
       missed by 124 ps.
     - serious
     - The row channels carry rows for repeaters and no logic. Each bus runs
       straight down its column on M7 and is repeated in every band of rows it
       crosses, at a spacing derived from the wire RC at SS (design plan, Load
       buses). One more register stage on the load path stays allowed.
     - top sign-off electrical check and the project's flat timing; the
       floorplan check fails on any logic cell in a channel. Run 24: the
       electrical check passes at every corner (worst 311 ps at SS), and flat
       setup at SS on the load paths is -10.2 ps at ``u_tile_0``'s column
       selects (run 19: -123.8 ps). Run 26 closes F1: the electrical check
       passes at every corner (worst 314 ps at SS) and flat setup at SS is
       met (+5.3 ps over the whole chip), once the top's registers that launch
       the load path no longer came late on the clock (record 17)

Review of the floorplan change
------------------------------

The change for F1 was reviewed once, apart from its design, from the plan and the requirements alone,
and checked against the change's own trial database at global route and against run 19.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The buses did not run on M7 over the tiles, as the repeater spacing assumes. The global router
       models M7 over a tile as blocked (its M7 resource equals the M7 outside the tiles), so only 3 of
       1,486 repeater nets had an M7 guide, and the parts ran down the column channels on M3 and M5,
       113 um at the median instead of 80. One chain to ``u_tile_11`` read 23 fF a part, 145 ps a
       repeater and -11.8 ps of setup at SS.
     - serious
     - Each bus part is given guides straight down its column on M7 before detailed route
       (``flow/hallstatt_iso/bus_route.tcl``), as the outer tiles' clock nets already were. With a
       corridor of three gcells the runs shared tracks over the tiles, and the route stopped at 172
       violations (run 21); with one gcell column of its own for each run it ended at 0 (run 23, record
       15).
     - the closing run: flat timing at SS on the load endpoints and sign-off's electrical check
   * - R2
     - A row channel gets an M6 strap pair of VDD and VSS only if the pair falls in its 4 um band. With
       a tile of 68.58 um (also 68.31 or 68.85) the north channel holds none, and its rows and
       repeaters would hang on M5 straps that reach no M6.
     - minor
     - The floorplan check fails on any band of rows without M6 straps of both supplies. The tile of
       69.39 um gives each channel a pair; the floorplan script does not yet move the straps.
     - ``scripts/check_floorplan.py``, seen to fail on a copy with the north channel's VDD straps taken
       out
   * - R3
     - The plan counted the valid bit as a band wire, but each tile has its own ``load_valid``, and
       10 of the 12 come from registers in the spine, left to the repair.
     - minor
     - The plan says so (design plan, Load buses).
     - flat timing on the ``load_valid`` endpoints in the closing run
   * - R4
     - The rule that a channel holds no logic is checked only in ``make signoff``, on the final
       database, hours into the run.
     - minor
     - Not changed: the check runs on the final database, which holds every cell that a channel can
       receive.
     - ``scripts/check_floorplan.py`` in ``make signoff``, with the planted cell

The flat timing script, the flat insertion and skew script and the scan shift
simulation are the project's own sign-off scripts (``scripts/flat_timing.sh``,
``scripts/clock_insertion.sh``, ``tests/scan/run.sh``). Each was run on the
routed tile alone and seen to fail on a deliberate fault. Their whole-chip runs
need the routed top, and the README says whether they have been made.

Review of release 1.2
---------------------

Release 1.2 adds spare cells to the base of both levels and makes its first
change, the configuration's reset values, as a metal-only ECO of the top
(design plan, Spare cells and Metal-only changes). The change was reviewed
once, from the requirements and the plan alone, and worked through the
released design. Release 1.1's own sign-off left four findings (R1 to R4),
which the base must answer because a metal-only change cannot.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - With one cell of each kind in each of about 11 top clusters, the change
       needs 12 OR-type gates (6 bits a set go from 0 to 1, and each reset
       value is a gate before D since the kit has no flop with a synchronous
       set). A fresh synthesis maps them all to one kind, of which the top
       holds about 11, some 44 um apart. The patch would spread over 44 to
       88 um and find no spare logic at the configuration registers.
     - serious
     - A cluster holds three NAND2, three NOR2 and two INV among its kinds,
       and every configuration register has two clusters within 25 um. The
       ECO script maps the difference onto the kinds at hand. Bits that swap
       reset values (``outer_r2`` 0 and 1, ``alpha`` 5 and 4) exchange the
       base's own reset gates in metal where those are separate gates.
     - the ECO script's map of each changed bit to its spare, with distance
       and slack (``flow/hallstatt_iso/metal_eco.tcl``), and sign-off of the
       ECO'd top
   * - E2
     - The frozen comparison starts from the base that the same
       ``make signoff`` has just rebuilt. A tool change, or a placement that
       differs from the handed-off base, then passes, and the ECO's metal no
       longer lands on the cells that the chip team holds.
     - serious
     - The closed base has a committed manifest (tool versions, a digest of
       every placed cell of each level, a digest of each GDS layer up to M1).
       ``make signoff`` compares the rebuilt base with it before the ECO and
       fails on a difference. Release 1.2's base replaces release 1.1's
       masks, and the release says so.
     - the manifest comparison in ``make signoff``
       (``scripts/base_manifest.py``), which must fail on a base with one cell
       moved (``tests/faults/move_cell.py``)
   * - E3
     - In ``shift`` OpenSTA passes no edge through a clock gate whose test
       enable is held at 1, so the registers behind gates would go untimed in
       shift.
     - not adopted
     - Sign-off times the registers behind a gate held open in shift by its
       own handling, and release 1.1's hold misses in the result FIFO showed
       there. The project's flat timing covers the same paths in the flow's
       mode, with ``scan_en`` free. Only the view comparison in ``shift``
       leaves the tiles' gated pins untimed on both sides (Hallstatt-ISO
       integration notes, The views against flat timing).
     - sign-off slack in ``shift``, and the project's flat timing
       (``scripts/flat_timing.sh``)
   * - E4
     - Spare registers with their clock pins tied are unclocked and on no
       chain. The full-scan rule, the chain check and the flat insertion
       figure each find them, and a later change would have to route a clock
       net in metal with no buffer at hand.
     - minor
     - The spare register is clocked from ``clk_core``, so the tree builder
       puts it on a leaf, and it is stitched into a chain with D tied low.
     - the scan shift simulation (``tests/scan/run.sh``), chain lengths
       (``scripts/check_floorplan.py``) and flat insertion over every register
       (``scripts/clock_insertion.sh``)
   * - E5
     - About 11 top clusters cannot put every top logic cell within 25 um of
       one. The 15 um strip needs 6 over its 240.2 um, and the spine (up to
       30.8 um tall) 6 to 7.
     - minor
     - 14 top clusters, 6 on each band's mid-line and 2 at the configuration
       registers, 224 spare cells and 42 ties.
     - the spare reach report of ``scripts/check_floorplan.py`` at placement
   * - E6
     - The plan took the pending set's changed paths as starting at the
       pending registers. Its D logic comes from the lanes' decoded writes, so
       the clusters would be chosen on the slack of the wrong paths.
     - minor
     - The plan names three path groups: the reset pipeline into both sets,
       the decoded writes into the pending set, and the pending set into the
       active set.
     - the ECO script's slack report per changed bit
   * - R1
     - Release 1.1's top read setup -14.6 ps at SS on the global route's
       parasitics and -108.5 ps on the routed extraction, and its routed ECO
       added or resized 1,306 cells. A metal-only change can do neither, so a
       base that closes only in a routed ECO leaves it no way to recover
       timing.
     - serious
     - The cause was the outer tiles' clock nets. The global router took them
       round the inner tile (153 to 162 um on M2 to M6), where the detailed
       route's guides send them over it on M7 (80 um), so the estimate timed
       those clock pins 64 to 111 ps late with 232 ps of slew, and the tile's
       view gave 56 ps more setup credit. Their global route is replaced by the
       planned one before the stage's repair (``planned_segments.tcl``), and
       hold is repaired to 18 ps at global route, the routed ECO's 16 ps and the
       2 ps by which hold drops once extracted. Layer RC (1.8% in capacitance)
       and detours (0.2% in length) were measured and are not causes. The load
       buses' parts, which the detailed route also sends over the tiles on M7,
       get their planned column route in the estimate as well
       (``bus_columns.tcl``).
     - the base's global route against its routed extraction, and the cells
       that its routed ECO adds or resizes: run 40 (gap 69.5 ps, 80 cells, the
       load buses not yet planned); run 41 with them planned: setup +0.73 ps at
       global route and -69.3 ps routed, the load pins at -5.4 ps at worst
       (run 40: -70.1 ps) and TNS -160 ps (-1,909 ps), the worst now one
       gather path from the north strip into the spine; 205 ECO cells. Run 42
       (the closed base, on run 41's route): 223 cells. On that path the
       estimate loses 74 ps to capacitance per layer alone: the strip's long
       M7 clock branch extracts 41.8 fF against 28 fF (coupling beside the
       load buses), the spine branch's M4 runs 16.2 fF against 24 fF (double
       spacing), the strip-to-spine data nets a fifth to a third more; routes
       follow their guides within 10%, and moving the tree's long runs to M6
       and M7 in the estimate changed the path by 0.4 ps. Open at 70.0 ps and
       223 cells, after two attempts built (runs 40 and 41) and a third tried
       in the estimate alone (the tree's runs on M6 and M7).
   * - R2
     - 69 shift paths in the result FIFO need about 90 ps of data delay at FF,
       because each capturing entry's clock passes its clock gate about 90 ps
       after the launching register's clock. Only the routed ECO repairs them,
       and a metal-only change cannot add the delay.
     - serious
     - The tree builder hung 18 of the 20 clock gates of ``u_result_fifo_0`` on
       one buffer 40 um away, whose wire gave their clock inputs 110 ps of slew
       at SS and the gates a slower arc. Gates of one block on one net whose
       clock input reads more than 80 ps at SS now get a buffer of their own at
       their centre (``tile_clock.tcl``). On release 1.1's placement this took
       the paths that need hold buffers at global route from 46 to 16. The
       others are in ``u_result_fifo_1``, whose gates hang on three buffers,
       which the rule does not reach.
     - hold at FF in ``shift`` on run 40's routed top and its extraction before
       the ECO: over the 1,084 scan inputs of both FIFOs the capturing clock
       comes at most 19.6 ps after the launching one, and the worst hold slack
       is +14.2 ps; 844 of them are driven by a hold buffer from the tree
       stage's repair at 18 ps, so the paths are not shown to meet hold without
       one. Run 41's routed top, which run 42's base keeps: at most 19.1 ps,
       +15.3 ps, 892 of 1,084 with a hold buffer. In part.
   * - R3
     - The channel check counted the library's hold buffers (``HB``) as
       repeaters, so a delay cell in a channel passed.
     - minor
     - ``scripts/check_floorplan.py`` admits only ``BUF`` and ``INV`` (and no
       spare) in a channel, and fails on a hold buffer there.
     - ``scripts/check_floorplan.py`` on the placed and final top, and the
       ``make signoff`` step ``top-floorplan-hold-fault`` (a hold buffer
       planted in a row channel)
   * - R4
     - Two top mutants (10 and 96) survived on reasoning alone, with port
       traces of hand-made copies as the only evidence that neither reaches a
       port.
     - minor
     - Each got a formal proof that it changes no port (``tests/formal/run.sh``):
       mutant 10 (``band_select``) by ABC's signal correspondence and PDR in
       about 20 s, mutant 96 (``copy_timer``) by k-induction at depth 10 in about
       150 s, both unbounded, from a common start at 0 with reset free and
       ``scan_en`` held at 0. Neither got a test, since neither shows at a port.
     - ``make test`` steps ``formal-band-select`` and ``formal-copy-timer``, each
       with a ``-fault`` step on a mutation that does change a port
