Hallstatt-ISO interface
=======================

Hallstatt-ISO computes track-pointed isolation sums for one phi sector. Each
event it loads a map of 24 eta by 40 phi towers (halo included) from the tower
stream, then answers the candidates of two lanes, and returns one result per
candidate on the result lane of the same number. The two candidate lanes also
carry the configuration. Everything runs on one clock, ``clk_core``.

The figures below hold for ``TILE_PHI`` = 10 (``rtl/iso_pkg.sv``). If it is
changed, the map has 4 x ``TILE_PHI`` phi columns and an event takes
12 x ``TILE_PHI`` beats, and nothing else seen at the ports changes.
``model/iso_model.py`` implements the function and the configuration rule of
this document, and ``model/gen_cases.py`` writes the vectors in
``tests/cases/`` from it.


Ports
-----

The edge column gives the side of the die.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - west
     - clock, 1.12 GHz (0.892 ns)
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, synchronous to ``clk_core``
   * - ``cand0_valid``
     - in
     - 1
     - west
     - lane 0 packet offered
   * - ``cand0_ready``
     - out
     - 1
     - west
     - lane 0 can take a packet
   * - ``cand0_data``
     - in
     - 48
     - west
     - lane 0 packet
   * - ``cand1_valid``
     - in
     - 1
     - west
     - lane 1 packet offered
   * - ``cand1_ready``
     - out
     - 1
     - west
     - lane 1 can take a packet
   * - ``cand1_data``
     - in
     - 48
     - west
     - lane 1 packet
   * - ``tower_valid``
     - in
     - 1
     - north
     - tower beat offered
   * - ``tower_ready``
     - out
     - 1
     - north
     - engine can take a beat
   * - ``tower_data``
     - in
     - 160
     - north
     - eight towers
   * - ``res0_valid``
     - out
     - 1
     - east
     - lane 0 result offered
   * - ``res0_ready``
     - in
     - 1
     - east
     - sorter can take a lane 0 result
   * - ``res0_data``
     - out
     - 25
     - east
     - lane 0 result
   * - ``res1_valid``
     - out
     - 1
     - east
     - lane 1 result offered
   * - ``res1_ready``
     - in
     - 1
     - east
     - sorter can take a lane 1 result
   * - ``res1_data``
     - out
     - 25
     - east
     - lane 1 result
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs, low in functional mode

The scan chains are stitched by the flow. Nothing else at the ports depends on
``scan_en``, ``scan_in`` or ``scan_out``.


Handshake
---------

Every stream is valid/ready. A transfer takes place at a rising edge of
``clk_core`` at which valid and ready are both high.

- A source may raise valid whether ready is high or not. Once valid is high,
  valid and data must stay unchanged until the transfer.
- Ready may rise and fall at any cycle, with or without valid.
- The engine follows the same rule on ``res0`` and ``res1``. A result stays on
  ``res*_data`` with ``res*_valid`` high until it is taken, however long
  ``res*_ready`` stays low.
- No ready or valid output depends on the other side's signal in the same
  cycle (valid never on ready, ready never on valid). ``cand*_ready`` and
  ``tower_ready`` also follow ``rst_n`` in the same cycle (see `Reset`_).


Tower beats
-----------

A beat carries eight towers of one phi column of one eta band.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of ``tower_data``
     - field
   * - ``[20i+9:20i]``
     - calorimeter Et of tower i (10 bits, 0.25 GeV)
   * - ``[20i+19:20i+10]``
     - charged pT of tower i (10 bits, 0.25 GeV)

An event takes exactly 120 beats. Beat b (0 to 119) carries phi column
p = b mod 40 of eta band e = b div 40, and its tower i (0 to 7) is the tower at
eta 8e + i, phi p. So beats 0 to 39 fill eta 0 to 7 from phi 0 upwards, beats
40 to 79 fill eta 8 to 15, and beats 80 to 119 fill eta 16 to 23. The beat is
stored in tile t = 4e + p div 10, column p mod 10.


Candidate lanes
---------------

Both lanes carry 48-bit packets. Bits ``[47:46]`` give the kind.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - kind
     - packet
     - handling
   * - 0
     - candidate
     - isolation computed, one result on the lane's result port
   * - 1
     - configuration
     - writes a pending configuration register, no result
   * - 2
     - end of event
     - closes the lane's event, no result
   * - 3
     - reserved
     - accepted and dropped, no result

Candidate packet:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - bits
     - field
     - meaning
   * - ``[45:32]``
     - ``pt``
     - candidate pT, 14 bits, 0.25 GeV
   * - ``[31:27]``
     - ``eta``
     - tower row, 0 to 23 on the map, 24 to 31 off it
   * - ``[26:21]``
     - ``phi``
     - tower column, 0 to 39 on the map, 40 to 63 off it
   * - ``[20:13]``
     - ``id``
     - returned with the result
   * - ``[12:0]``
     -
     - ignored

Configuration packet:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - bits
     - field
     - meaning
   * - ``[45:42]``
     - ``address``
     - register address, 0 to 3 used, 4 to 15 ignored
   * - ``[41:16]``
     -
     - ignored
   * - ``[15:0]``
     - ``value``
     - value to write

The end-of-event and reserved packets have no fields, and bits ``[45:0]`` are
ignored.


Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - bits of ``res*_data``
     - field
     - meaning
   * - ``[24:17]``
     - ``id``
     - the candidate's ``id``
   * - ``[16]``
     - ``isolated``
     - 1 when the candidate is isolated
   * - ``[15:0]``
     - ``sum``
     - isolation sum after pileup subtraction, 0.25 GeV, held at 65,535


Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - address
     - name
     - width
     - reset
     - stored value
   * - 0
     - ``inner_r2``
     - 4
     - 1
     - ``value``, or 15 when ``value`` is above 15
   * - 1
     - ``outer_r2``
     - 4
     - 10
     - ``value``, or 15 when ``value`` is above 15
   * - 2
     - ``rho``
     - 8
     - 6
     - ``value[7:0]``, pileup in 0.25 GeV per annulus tower
   * - 3
     - ``alpha``
     - 8
     - 26
     - ``value[7:0]``, threshold factor in units of 1/128

The radii are squared tower distances. A write to addresses 4 to 15 has no
effect. The reset values are the planned physics setting, with ``rho`` at
1.5 GeV a tower and ``alpha`` at about 0.2.

The registers are double-buffered. Every candidate of an event uses the active
set, and a configuration packet writes the pending set. A packet belongs to
event n of its lane when it comes after the lane's (n-1)-th end-of-event
packet and before the n-th (events counted from 0 after reset). The
configuration of event n + 1 is then, for each register:

1. the value of lane 1's last write of the register in event n, if lane 1
   wrote it
2. otherwise the value of lane 0's last write of the register in event n, if
   lane 0 wrote it
3. otherwise the value of event n

Event 0 uses the reset values. A configuration packet therefore never changes
the candidates of its own event, on either lane, wherever it stands in the
stream. The times at which the two lanes' packets are accepted or decoded do
not matter, so neither does the order in which the engine handles them.

Inside the engine each register has a pending value and a bit that records a
lane 1 write in the current event. A lane 0 write changes the pending value
only while that bit is clear. A lane 1 write always changes it and sets the
bit, and lane 1 wins when both lanes write in one cycle. The pending set is
copied to the active set, and the bits are cleared, 16 cycles after the engine
leaves QUERY. The copy waits because the last candidates of the event are
still in the gather arithmetic when QUERY ends, and they must use the old
``rho`` and ``alpha``. Sixteen cycles cover the pipeline with the three stages
that timing closure may add. LOAD lasts at least 120 cycles, so the copy is done
before the next QUERY.


Function
--------

Energies, pT, sums and ``rho`` are all in units of 0.25 GeV. For a candidate
at (``eta``, ``phi``), a tower at (r, c) is in the annulus when it is on the
map and

   ``inner_r2`` <= (r - ``eta``)\ :sup:`2` + (c - ``phi``)\ :sup:`2` <= ``outer_r2``

The map has no wrap in phi, since the halo is part of it. With ``inner_r2`` = 0
the candidate's own tower is included. With ``inner_r2`` above ``outer_r2`` the
annulus is empty. Because the radii stop at 15, an annulus never reaches more
than 3 towers from the candidate, and it holds at most 45 towers (``outer_r2`` =
15 and ``inner_r2`` = 0 away from the map edges).

For each candidate the engine computes:

- total = sum over annulus towers of (Et + charged pT), at most 92,070
- count = number of annulus towers
- iso = max(0, total - ``pt`` - ``rho`` x count)
- isolated = 1 when iso <= (``alpha`` x ``pt``) >> 7, the shift truncating
- sum = min(iso, 65535)

The threshold is at most 32,638, so the flag is the same whether it is
compared with iso or with sum. The clamp at zero applies whenever ``pt`` and
the pileup term exceed total, and then isolated is 1.

A candidate off the map (``eta`` 24 to 31 or ``phi`` 40 to 63) is handled like
any other. Only towers on the map count, so a candidate up to 3 towers off the
map can still have a non-empty annulus. Further out, total and count are 0,
sum is 0 and isolated is 1.


Event sequence
--------------

The engine alternates two phases, LOAD and QUERY. After reset it is in LOAD.

LOAD takes the event's map. ``tower_ready`` is high and both lanes are closed.
The engine takes exactly 120 beats. ``tower_ready`` falls at the edge that takes
beat 119, so a source that holds ``tower_valid`` high across events never
transfers a 121st beat into an event. The edge that takes beat 119 starts QUERY.

QUERY answers the candidates. The tower stream is closed and each lane takes
packets until its end-of-event packet is decoded (a cycle after it is
accepted, unless the lane is stalled). A lane's ``cand*_ready`` rises at the
edge after the one that takes beat 119 and falls at the edge that decodes its
end-of-event packet. In between it is low only while the lane's two-packet
input buffer is full behind a decoded candidate that waits to issue. A reset
closes the lane in every cycle in which ``rst_n`` is low, and the lane stays
closed until the first QUERY after the reset.

Because ``cand*_ready`` falls only at the decoding edge, one more packet can
transfer at that edge. That packet belongs to the next event and waits in the
lane until the next QUERY. A lane never takes more than that one packet
between its end-of-event packet and the next QUERY. A lane that has ended
waits for the other.

The engine leaves QUERY when both lanes have ended and no issued candidate can
still read the tower registers, and LOAD of the next event starts at once
(``tower_ready`` rises). The candidates still in the pipeline then finish with
the old map values already read and with the old active configuration.

The engine does not count candidates, and an event may hold any number of
them. Every packet, of any kind, takes one cycle of its lane. The event slot
of 504 cycles is kept by sending at most 64 candidates and 64 other packets a
lane (see `Latency and event time`_).


Ordering, contention and back-pressure
--------------------------------------

Results of one lane leave in the order in which its candidates were accepted.
This holds for every candidate, including one whose annulus touches no tile.
Configuration, end-of-event and reserved packets produce no result. The two
lanes are independent, and no order between them is defined.

A candidate uses the tiles that hold a tower of its 7 by 7 window
(``eta`` - 3 to ``eta`` + 3, ``phi`` - 3 to ``phi`` + 3, on the map), whatever
the radii. These are at most 2 by 2 tiles, and none for a candidate more than 3
towers off the map. Each tile takes one candidate a cycle, so the lanes
contend as follows:

- A lane issues a candidate to all of its tiles in one cycle. It requests
  issue only when it holds a decoded candidate and a credit.
- Two requesting lanes whose tiles are disjoint issue in the same cycle.
- When their tiles overlap, the lane with priority issues and priority passes
  to the other lane. The other lane issues at the earliest in the next cycle.
  After reset lane 0 has priority. Priority changes only on a conflict and is
  kept across events.
- Two lanes whose candidates all conflict therefore issue alternately, one
  candidate a cycle between them, and each lane accepts about one candidate
  every second cycle.
- Contention changes only timing. Results and their order within a lane never
  depend on it.

Each lane holds 20 credits, one for each result that it can keep (the result
register and a 19-entry FIFO). A credit is taken at issue and returned when the
result is taken at the port. With ``res*_ready`` high a lane sustains one
result a cycle. When ``res*_ready`` is held low, the lane stops issuing once
20 of its results are in flight or waiting, its own input stages (a decoded
candidate and two packets) fill and its ``cand*_ready`` falls. Nothing is lost
or reordered. The other lane keeps issuing at its full rate, because a lane
without a credit does not request and therefore takes neither a tile nor
priority.


Latency and event time
----------------------

Latency is counted in clock edges from the start edge to the edge at which the
result is taken. The start edge is the edge that accepts the candidate, or, for
a candidate accepted before its event's QUERY (the packet held after an
end-of-event packet), the edge that takes the event's beat 119. The plan is 13
cycles (the result register is loaded at edge 12 and the result is taken at
edge 13). The bound is 16 cycles for a candidate that meets no contention and
no back-pressure. Contention and back-pressure add the cycles for which a
candidate waits to issue and its result waits at the port.

Event time runs from the edge that takes beat 0 to the edge that takes the
event's last result on either lane. With 64 candidates a lane and
``res*_ready`` high, the expected figures are:

- about 200 cycles without contention (120 beats, 64 issue cycles and 16 for
  the pipeline), of which the testbench measured 196
- about 214 cycles with uniformly placed candidates, as measured by the
  testbench's workload run
- about 264 cycles at worst, when every candidate conflicts (120 + 128 + 16)

All three lie inside the 504-cycle event slot.


Reset
-----

``rst_n`` is sampled at rising edges of ``clk_core``. It is asserted together
with the resets of the link block, the track stage and the sorter.

A reset closes every port:

- ``cand0_ready``, ``cand1_ready`` and ``tower_ready`` are low in every cycle
  in which ``rst_n`` is low, so no packet or beat transfers at an edge that
  samples ``rst_n`` low, and the source keeps its packet or beat.
- ``res0_valid`` and ``res1_valid`` come from flops that clear at the first
  edge that samples ``rst_n`` low. A result can therefore still be taken at
  that edge. It is delivered to the sorter and the engine forgets it, which
  loses nothing, so the result ports are closed by their valid flops alone.
- All five stay low until the engine has left reset.

The minimum reset length is 8 cycles (8 rising edges that sample ``rst_n``
low). Inside the engine ``rst_n`` passes through three register stages, so the
control and valid flops are reset from the fourth edge on. Every pipeline
stage, the lane buffers, the result FIFOs and the credits are cleared by their
valid and pointer flops at that edge, and the data flops need no reset. Four
edges would therefore be enough. Eight are specified so that timing closure can
add stages to the reset distribution without changing this interface.

A reset discards every event, candidate, configuration write and result in
flight. The engine restarts in LOAD with the reset configuration, lane 0
priority and full credits. A reset returns the engine to the reset values of
the configuration registers, whatever was written before it. Event 0 after the
reset runs at them, and each register keeps its reset value until a packet
after the reset writes it. ``tower_ready`` rises no later than the seventh edge
after the first edge that samples ``rst_n`` high (the third as planned). The
lanes open at the first QUERY. A source that raises valid in the first cycle
after reset, or at any time while ready is low, holds it until ready is high,
and its packet or beat is taken once.

When the engine alone is reset while its sources run, the engine cannot find
the start of a map, because the tower stream carries no frame marker. It
counts the next 120 beats that it takes as the map of its event 0, and each
lane's packets up to that lane's next end-of-event packet as the packets of
event 0. Results follow this document for what the engine takes after the
reset, and the configuration of event 0 is the reset configuration. So:

- A reset in LOAD, after k beats of a map, builds each map from the last
  120 - k beats of one source map and the first k of the next.
- A reset in QUERY leaves the map of the next source event with the rest of
  the current event's candidates, so maps and candidates are one event apart.

This lasts until the sources are reset together with the engine.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - both lanes need one tile in one cycle
     - the lane with priority issues, the other issues at the earliest a
       cycle later, and priority passes to it
   * - both lanes write one register in one event, in any cycles or in the
       same cycle
     - lane 1's last write stands from the next event
   * - one lane writes a register more than once in an event
     - its last write counts
   * - configuration packet and candidates of the same event, on either lane
     - the candidates use the old value
   * - result held by low ``res*_ready``
     - the result stays on the port, the lane stops after 20 results in
       flight, and the other lane is not slowed
   * - results ready on both lanes in one cycle
     - the ports are independent, and no order between lanes is defined
   * - packet offered during LOAD, or after the lane's end-of-event
     - waits for the next QUERY, except the one packet that can transfer
       after the end-of-event, which is held in the lane
   * - beat offered during QUERY
     - waits for the next LOAD
   * - end of QUERY with candidates in the pipeline
     - the next map is loaded only when no issued candidate still reads the
       tower registers, and the active configuration is copied 16 cycles
       after QUERY ends
   * - valid high at the first edge that samples ``rst_n`` low
     - on ``cand0``, ``cand1`` and ``tower`` no transfer, because ready is low
       while ``rst_n`` is low, and the source keeps its packet or beat. On
       ``res0`` and ``res1`` the result is taken if ``res*_ready`` is high,
       and the engine forgets it.


Timing at the ports
-------------------

The port budgets are the specification's. Each is counted from the mean arrival
of ``clk_core`` at the block's registers, not from the clock pin. The
neighbouring blocks match that insertion delay with their own, so it is not
charged to the port paths. An input delay is the time from that arrival to the
signal at the port, and an output delay is the time that the neighbour needs
before its next edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - input delay
     - output delay
     - mode
   * - ``cand*_valid``, ``cand*_data``, ``cand*_ready``
     - 400 ps
     - 400 ps
     - functional
   * - ``tower_valid``, ``tower_data``, ``tower_ready``
     - 315 ps
     - 315 ps
     - functional
   * - ``res*_valid``, ``res*_data``, ``res*_ready``
     - 360 ps
     - 360 ps
     - functional
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps
     - 400 ps
     - functional
   * - every port
     - 3 ns
     - 3 ns
     - shift (10 ns)

Every output comes from a flop, except ``cand0_ready``, ``cand1_ready`` and
``tower_ready``. Each of these is its ready flop ANDed with ``rst_n``. Every
input goes to a flop with at most a buffer between, except ``rst_n`` and the
handshake inputs. ``cand*_valid``, ``tower_valid`` and ``res*_ready`` may pass
one level of handshake logic (the next state of a ready, the pop of a result
register) within their budgets. Besides its register stages (see `Reset`_),
``rst_n`` goes unregistered, through buffers only, to the ready flops and to
the flops that drive ``res*_valid``, and through the AND of each ready to
``cand*_ready`` and ``tower_ready``.

The path from the ``rst_n`` pin to the three readys is combinational. Outside
the block it takes the input delay of ``rst_n`` and the output delay of the
ready, both as in the table, with nothing relaxed. After the 27 ps setup
uncertainty that leaves 892 - 400 - 400 - 27 = 65 ps inside the block at SS to
``cand*_ready`` and 892 - 400 - 315 - 27 = 150 ps to ``tower_ready``, and the
path's delay must fit these with the 5% late derate applied.
