T3 top with its west pins clear of the M6 straps
================================================

The top was taken from its floorplan through global routing and into detailed routing at commit fc05d38
(floorplan change of 5fdd884), with 8 threads. It was built against the slice views of R2: R3's views
came later in the same hour and differ from R2's only in their area line, which no top stage reads. The
run used ``make -o`` on the slice views.

Cause looked for after T2: a probe of the T2 floorplan (a one-off script, not kept) found 18 west ports
on M6 in or within 0.09 um of the top's M6 power straps, since the floorplan's test for strap bands
compared each strap's start (0.456 and 0.648 um) with the core's west edge (0.216 um) and found none.
With the test fixed, the new floorplan has no M6 port within 0.6 um of a strap, and no slice M6 pin
within 0.6 um of one.

::

    after the tree slow: setup WNS 167.8 TNS 0.0, hold WNS -75.4 TNS -32503.0
    after the tree fast: setup WNS 346.4 TNS 0.0, hold WNS -54.1 TNS -29718.0
    after repair slow: setup WNS 168.7 TNS 0.0, hold WNS 18.5 TNS 0.0
    after repair fast: setup WNS 343.7 TNS 0.0, hold WNS 11.0 TNS 0.0
    global route slow: setup WNS 126.4 TNS 0.0, hold WNS -13.0 TNS -32.5
    global route fast: setup WNS 344.7 TNS 0.0, hold WNS -7.2 TNS -34.6
    global route, repaired slow: setup WNS 133.1 TNS 0.0, hold WNS 12.5 TNS 0.0
    global route, repaired fast: setup WNS 346.4 TNS 0.0, hold WNS 8.2 TNS 0.0

The tree stage added 8,274 hold buffers (T2: 9,587) and global routing 470; the slices' clock pins are
reached at about 240 ps and the top's registers at a mean of 517.6 ps at SS (placement parasitics).
Both global routes ended with no overflow (21.6% of the resources used, 451,113 um of wire). The hold
repair at global routing took about two hours.

Detailed routing went from 14,592 violations after the first iteration to 2,237, 1,574 and 73, then
stayed between 37 and 10 for about 50 iterations, all of the last ones shorts on M6 (10 shorts and 2
rechecks in the last complete iteration), and was stopped. The fix of the west pins therefore did not
remove the stall; the shorts lie somewhere else on M6, which the router reports only when it ends. No
routed top exists; its GDS, sign-off run, flat timing and scan shift check are open. A run with a low
iteration limit that writes the router's report was started and stopped unfinished when the session
ended.

These are the flow's own figures, so they are estimates.
