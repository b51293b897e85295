E1 ECO stages that keep their routed wires
==========================================

Experiments on the routed databases of release 1.0 (V2 at db01c0a), before its ECO stages: the slice's
``5_3_route.odb`` with the hold ECO's own 14 buffers and 27 changed nets, and the top's ``5_3_route.odb``
with the fix round's repairs. Scripts: ``flow/eco.py``, ``flow/eco_fix.py`` and ``flow/eco_route.py`` as
committed here, run on V2's build with the settings named below (A0 ran with the ECO of ce320ea in its
``changed`` mode and per-pass reports added, which ``ECO_HOLD_METHOD = none`` now gives); runs of the
routing alone started from the database that the ECO wrote before its detailed route
(``ECO_SAVE_PRE_ROUTE``, ``scripts/eco_route_probe.py``). The router's violations were written after
every pass (``ECO_DRC_REPORT_STEP = 1``) and sorted by ``scripts/eco_violations.py``. Thread counts are given with each run; the full
reroute that these would replace took 1 h 25 min 42 s at 8 threads at the slice and 57 min for the whole
fix round at the top, in V2.

In both ECO stages of 1.0 every signal net loses its wires and is routed again in its guides
(``ECO_REROUTE = all``), which is why untouched endpoints move: after V2's top fix round nine endpoints
were under the round's 8 ps margin at FF.

Where the violations of the earlier attempts came from
------------------------------------------------------

**A0, attempt 4 of R4 again, run to its end** (slice, 6 threads). The same setup as R4's fourth attempt:
the 14 buffers and their 27 changed nets as the ECO makes them, the changed nets' wires destroyed, every
other net's wires and guides kept, the extraction in a session of its own on the written database. Its
counts repeat R4's exactly (533 after the first pass, 507 at 90% of the second), so nothing in R4's stop
was chance. Run to its end:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - on a changed net
     - on a kept net within 1 um of a changed net's guides or of a cell on a changed net
     - on a kept net further away
   * - 0
     - 16 min 39 s
     - 533
     - not written
     - not written
     - not written
   * - 1
     - 16 min 43 s
     - 495
     - 9
     - 49
     - 437
   * - 2
     - 8 min 07 s
     - 487
     - 1
     - 49
     - 437
   * - 3
     - 8 min 07 s
     - 0
     - 0
     - 0
     - 0

(The router writes no report after its first pass when asked for one after every pass.) The router took
49 min 37 s, 55 min with pin access. After it setup is +70.7 ps at SS, and hold +3.9 ps at SS and +4.8 ps
at FF (V2's full reroute: +73.7, +4.3 and +3.2 ps). Of the 27,401 nets that the ECO did not change, 295
came out with different wires. Taken through the final stage and signed with ``--only routing,drc,lvs``
(this commit's configuration), it passes all three (routing 5 of 5 items, drc 3 of 3, LVS 7 of 7).

Of the 495 violations after the second pass, 487 are metal spacing on M1 and M2 (one on M3) on the gated
clock nets behind the clock gates, 406 of them against a supply rail: the pending table's content and
snoop clocks most (297 of the clock nets named), then the queue's, the formatter's and the state pipe's.
The router's third pass, with another rip-up rule, cleared them.

**A0', the routed slice handed to the router unchanged** (6 threads): no buffer, no extraction, no fill
taken out, no database written. The first pass reported 150 violations at 30%, as many as A0 at the same
point, and reached 40% after 5 min 10 s; it was stopped there, since it had shown what it was run for.

So the kept wiring was not damaged before the router started: an untouched routed database gives the
same violations. This router reroutes every net that it is given with guides, whatever wires it already
has, and its first pass takes as long as a full route's; the violations are its own, at the clock gates,
and need the later passes. A0 ends clean in 55 min but keeps only the wires that the router happens to
lay again where they were.

Kept wires held by the router as fixed shapes
---------------------------------------------

**A1, held nets as special wires** (``ECO_REROUTE = changed``, ``flow/eco_route.py``). Every net other
than the changed ones is made special for the routing, with a copy of its shapes (segments, vias and the
router's patches) as special wires; the router keeps special wires as fixed shapes and routes only the
changed nets. In the same session this needed three fixes, each seen on the slice: the router stops on a
special net's guides (DRT-0218), so they are set aside and put back; its write-back of pin access points
crashed on a cell pin of a special signal net (signal 11 in ``updateDbAccessPoints``), so the held nets'
cell pins are disconnected for the routing and connected again after it; and it deleted every special
net's wire (all 27,070 held wires were gone after the first full try, found by the entry-by-entry
comparison), so each held wire is detached from its net and attached again after.

- Slice, routing alone (6 threads): 27 nets routed in 4 min 38 s, 39, 5 and 0 violations after the passes,
  **no other wire changed** (each held wire compared entry by entry).
- Slice, the whole ECO stage (2 threads): the router 10 min 28 s; after it setup +70.6 ps at SS, hold
  +3.9 ps at SS and +5.0 ps at FF. Of the endpoints within 30 ps of hold before the round and not buffered
  (89 at SS, 3,701 at FF), none moved by more than 4.0 ps: the worst, ``u_data_path.d0_tag[21]`` at SS,
  went from 7.9 to 3.9 ps (no held wire changed, so the move comes from the buffers' loads and drives on
  shared nets; not traced further).
- Slice, sign-off of that database after the final stage (``--only routing,drc,lvs``): LVS passes, and
  **two corner-to-corner spacing misses** fail routing and drc, on M2 at (61.48, 100.77) um between the
  new ``eco_hold_net_1_11`` and the held ``net8992``, and on M3 at (61.26, 100.81) um between the rerouted
  ``net3640`` and the held ``net4127``. Each is a 5 nm patch that the router added to a new via's
  enclosure within 20 nm of a held shape's corner. The router reported no violation there against the
  special wires; its own checker, with both nets regular, reports both (A4).
- Top, the fix round (8 threads), on the routed top read with setup +116.6 ps at SS and hold -6.5 ps at
  SS and -8.4 ps at FF, with the slice views of E2: repeater chains on the 39 data pins over 300 ps (the
  chains on every slice pin over 100 um from its driver are left out here, since they answer a reroute of
  every net), the one clock buffer and the hold buffers, 417 cells and 740 changed nets (V2: 505 and 869),
  31,262 held nets. 908, 141, 70, 43 and 40 violations after the passes (13 min 54 s). The 40 were 37 shorts between a new net and a held one at
  a new buffer's pins, and 3 end-of-line keep-outs: a held wire over a new cell's pins cannot move away.
  The router's next pass ("stubborn tiles") grew from 15.8 to 41 GB in 3 min 25 s and the machine stopped
  it for want of memory.

**A0 at the top** (8 threads, the fix round's repairs as in A1): 3,544 violations after the first pass
(17 min 18 s) and 404 after the second (16 min 28 s); in the third pass the router stopped with DRT-1231,
no access point on the scan input of ``u_report_merger.g_slice[3].g_entry[3].record[8]``, an untouched
net's pin, 43 minutes after the start.

**A2, held nets without guides** (``ECO_HOLD_METHOD = unguided``; slice, routing alone, 5 threads): every
net other than the changed ones kept its wires, its pins and its regular status, and only lost its guides.
The router rerouted them all the same: 539 violations after its first pass (17 min 08 s; A0: 533), so it
was stopped there as A0 over again.

**A3, the nets near the change routed with the changed ones, the rest held as special wires**
(``ECO_NEAR_DISTANCE``; slice, routing alone). Near meant a wire segment or via within 1 um of a changed
net's guides (6,478 nets: 1,472 and 1,433 violations after the first two passes, stopped as slower than a
full reroute), or within 0.5 um of a cell on a changed net, read on a 1 um grid (2,354 nets, stopped in
its first pass). Neither was run to its end: both route a quarter to a tenth of the block again.

**A4, held nets as special wires, then the router's own checker, each route in a session of its own**
(``ECO_CHECK_ROUNDS``, ``flow/eco_route.py``). After a route as in A1, the router's checker
(``drt::check_drc``) reads the whole block with every net regular again; a violation that names a routed
net and a held one makes that held net a routed net of the next route, which starts again from the
round's database before routing. Two things of the router's own shaped this:

- a second ``detailed_route`` in the same session keeps the router's design from the first: the two held
  nets that the checker named stopped it with DRT-0218 ("guide is not connected to design"), while the
  same route run in a fresh session on the same database went through. Its checker run in the routing
  session likewise read the first route's design and reported nothing. So each route and each check now
  runs in a session of its own, and the routed database is the stage's (the stage's own session keeps
  the same netlist and reads the routed database's parasitics);
- on 1.0's routed slice the checker reports 258 violations between untouched wires (corner spacing,
  end-of-line keep-out and others) that the sign-off command passes in V2; they name no routed net and
  are left alone.

On the slice, in the whole ECO stage (6 threads). Each route moves a miss to the new edge of the routed
nets: routed with the two held nets that A1's misses named (3 min 41 s), the slice's sign-off routing check
found two other corner spacing misses, between ``net3640`` and the held ``net4126`` and between the
rerouted ``net4127`` and the held ``net8931``. With three routes at most, the routes took 3 min 52 s,
4 min 40 s and 4 min 41 s, with 2, 2 and 1 violations naming a routed net after them, and one was left.
With six at most:

.. list-table::
   :header-rows: 1

   * - route
     - nets routed
     - time
     - checker's violations in all
     - naming a routed net
   * - 1
     - 27 (the changed nets)
     - 3 min 28 s
     - 258
     - 2 (A1's two corner spacing misses)
   * - 2
     - 29
     - 4 min 47 s
     - 258
     - 2
   * - 3
     - 31
     - 4 min 54 s
     - 257
     - 1
   * - 4
     - 32
     - 4 min 47 s
     - 256
     - 0

28 min 56 s in all with the four checks (2 min to 2 min 30 s each, each over the whole block and up to
26 GB of memory); 2 nets other than the changed ones
came out with new wires. After it setup +70.7 ps at SS, hold +3.9 ps at SS and +5.0 ps at FF (before:
+70.7, +1.9 and +1.0 ps), and the untouched endpoints within 30 ps of hold (89 at SS, 3,701 at FF) moved
by -4.0 to +1.0 ps, as in A1. Taken through the final stage, it **passes sign-off's routing (5 of 5
items), drc (3 of 3) and LVS (7 of 7)**.

A check over the whole block takes 26 GB, beside the top's detailed route (17.5 GB at its peak in V2)
that runs at the same time in the release flow, and would not fit at the top; so the flow's checker reads
only the 20 um tiles that a routed net's wires touch, each with 1 um around it (18 tiles for the slice's
27 changed nets: the same two misses in 3 min 28 s on a loaded machine, 1.4 GB for two tiles).

At the top, the same method with a route of five passes (5 threads, from the fix round's database before
routing, with whole-block checks) had 908, 141, 70, 43 and 40 violations after the passes, as in A1; the
router then ran one more pass of its own ("stubborn tiles"), which grew past 30 GB and was stopped by the
machine for want of memory, so no check ran.

Where this leaves the ECO stages
--------------------------------

- The slice's hold ECO uses A4 (``ECO_REROUTE = changed``, ``ECO_CHECK_ROUNDS = 6``), and routes every
  net again where violations naming a routed net are left after the sixth route or a route session fails.
  Through the flow itself (``make slice-final slice-views`` on a copy of V2's build with this commit's
  files; only the ECO stage and those after it ran, at the stage's 8 threads): the same four routes
  (2 min 45 s, 3 min 39 s, 4 min 12 s and 4 min 01 s, each followed by about 2 min of tile checks, 18
  tiles, 155 violations in them, 2, 2, 1 and 0 naming a routed net), **26 min 57 s for the whole stage**
  against V2's 1 h 25 min 42 s of routing alone; 2 other nets rerouted; after it setup +70.7 ps at SS,
  hold +3.9 ps at SS and +5.0 ps at FF, the untouched endpoints moved by -4.0 to +1.0 ps (at SS
  ``u_data_path.d0_tag[21]`` from 7.9 to 3.9 ps, under the ECO's 5 ps margin, met). The final stage,
  GDS and the three views followed (each view 599 input pin limits of 320 ps). ``signoff run
  signoff/csb_slice.toml --only placement,routing,drc,lvs,parasitics,slack,clocks,electrical`` on it:
  **all eight pass**, setup +70.7 ps and hold +5.0 ps (V2: +73.7 and +3.2 ps).
- Its time is over the aim of 15 minutes: each route sweeps the whole die once for 27 to 32 nets (the
  first pass alone about 1.5 min at 6 threads), each tile check takes about 2 min, and the misses moved
  by one or two nets a route, so four routes were needed.
- The top's fix round keeps rerouting every net (``ECO_FIX_REROUTE = all``), so V2's nine endpoints under
  its FF margin after the reroute stand: held wires block the new buffers' pins (A1), and handing the
  router every wire stops on an untouched pin (A0 at the top); the checker's rounds were not reached
  there (A4). No route of the top's changed nets alone came to an end, so there are no figures after
  it for the top (V2's full reroute: setup +117.8 ps at SS, hold +7.6 ps at SS and +0.9 ps at FF in its
  sign-off, nine endpoints under the 8 ps FF margin after it). Not yet tried at the top: routes bounded
  below the router's "stubborn tiles" pass, and the held nets that cover a new buffer's pins routed with
  the changed nets from the first route.
