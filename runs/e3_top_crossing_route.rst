E3 the top's fix round with the nets that cross its new cells routed
=====================================================================

The top's fix round keeps rerouting every net (``ECO_FIX_REROUTE = all``), since neither of E1's methods
came to an end at the top: with every other net held as special wires (A1), 37 shorts stood where held
wires ran over the pins of the round's new buffers, which a held wire cannot leave, and the router's
"stubborn tiles" pass then grew to 41 GB and was stopped by the machine. E3 tries the remedy that E1 named
and had not tried: the held nets whose wires cover a new cell are routed with the changed nets from the
first route, so that no held wire sits on a new pin, with every other net held and the router's own
checker after each route (E1's A4).

Setup
-----

- Input: the database that the fix round wrote before its detailed route in E1's A1 and A4 at the top
  (V2's routed top at db01c0a with the round's repairs on E2's slice views: 417 added, moved or resized
  cells, 740 changed nets), and V2's ``5_3_route.odb`` as the database before the round.
- ``scripts/eco_route_probe.py`` with ``CROSS_OLD_DB`` (this commit): a held net is routed with the
  changed ones where a wire or via of it on M1 or M2 crosses one of the 417 cells, 0.05 um around it.
  974 nets did, so 1,714 nets were routed and 30,288 held as special wires (502,261 shapes).
  ``ECO_CHECK_ROUNDS = 6``, every route with the flow's 64 passes, ``ECO_FALLBACK = 0``.
- 6 threads at the lowest priority, beside the V3 release run's slice route and ECO. Its times are
  therefore long against a run alone; the pass counts and violations are not affected by the load.

What it gave
------------

The first route (passes 0 to 63, 1 h 00 min 53 s for the router's session, peak 15.6 GB):

::

    violations after each pass
    2018 788 759 17 7 7 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4 7 7 7 7 7 7 7 9 9 9 9 9 9 9 9 9 9 7 7 6
    6 7 7 7 4 4 4 ...  (4 after the last pass)

- No DRT-1231 and no stubborn-tiles growth: the shorts on new pins that stopped A1 did not appear, and
  memory stayed at 13.5 to 15.6 GB (A1: 41 GB).
- The router kept four to nine violations from its seventh pass to the last. The last four are a metal
  spacing and three end-of-line keep-outs on M2, each between a crossing net (``net6261``, ``net6206``)
  and a held one, which it could not clear against the held net's fixed shapes.
- No held wire changed; 220 of the 974 crossing nets came out with other wires than before.
- The router's checker, with every net regular again, on the 63 tiles of 20 um that the routed nets
  touch (6 min 21 s): 412 violations, which with the router's last 4 make 416, of which **124 name a
  routed net**, and 77 held nets in them. By type
  and layer: corner spacing 58 on M3, 19 on M2 and 1 on M4; end-of-line keep-out 16 on M2, 11 on M3 and 4
  on M4; metal spacing 5; end-of-line spacing 3; minimum width 3. 26 of the 124 name a changed net, the
  other 98 a crossing net. As on the slice (E1, A1), the router does not hold its own shapes to the
  corner spacing and end-of-line rules against special wires.

The second route (1,791 nets) was stopped at 40% of its first pass (576 violations), 1 h 16 min after
the start: the first route alone had taken longer than V2's whole fix round (57 min at 14 threads,
repairs and the reroute of every net), and its checker found twelve times the misses of the slice's
first route with as many held nets again to route.

Routes bounded to five passes
-----------------------------

The first route spent 57 of its 64 passes on four to nine violations. A second run bounded every route
but the last to passes 0 to 4 (``ECO_HELD_ITERATIONS = 4``, otherwise as above, 6 threads at the lowest
priority beside the release run's top route and fix round):

- the first route gave the same five passes (2018, 788, 759, 17 and 7 violations), in 21 min 41 s for
  the router's session, peak 15.7 GB; 195 crossing nets came out with other wires, and no held wire
  changed;
- the checker (6 min 45 s on the same 63 tiles): 408 violations, 116 of them naming a routed net, which
  with the router's last 7 make **123**, and 74 held nets in them. By type: corner spacing 74,
  end-of-line keep-out 31, metal spacing 5, end-of-line spacing 3, minimum width 3; 26 name a changed net;
- the second route starts again from the database before routing, so its 1,788 nets are routed from
  nothing: 2,025 violations after its first pass. It was stopped there, 45 minutes after the start,
  since the machine had under 10 GB free beside the release run's fix round.

Bounding the passes cut the route by two thirds and left the checker's count the same (123 against 124):
the misses against held wires do not depend on how long the router runs.

Where this leaves the top's fix round
-------------------------------------

Routing the nets that cover the new cells removes what stopped A1 (shorts on new pins, and the memory of
the stubborn-tiles pass), so the held-wire route at the top now ends. It does not end clean: against
held wires the router leaves corner spacing and end-of-line misses that only its checker sees, 124 after
the first route, and each route of the top takes about an hour here. The fix round therefore keeps
``ECO_FIX_REROUTE = all`` in release 1.1. Bounding the passes (above) shortens a route but not the
list of misses, and each later route repeats the first pass on every routed net, since it starts from the
database before routing. Not tried: a later route that starts from the previous one's wires, with only
the newly named held nets and their neighbours unrouted; and a cut of the held wires' shapes out of a halo
around the routed nets, so that the router sees them as regular wires there.
