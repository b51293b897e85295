T2 top clock tree and routing
=============================

The top was taken from synthesis through its clock tree and global routing at commit 7bf11f5, with 8
threads, against the views of the routed slice of R2 (LEF, and Liberty written one corner a session
without a driving cell on the clock port). Detailed routing started again from the global route at commit
bf29c01, after a first attempt was killed for lack of memory while two other routing runs shared the
machine.

::

    after the tree slow: setup WNS 167.5 TNS 0.0, hold WNS -82.4 TNS -63170.7
    after the tree fast: setup WNS 321.6 TNS 0.0, hold WNS -64.1 TNS -49524.1
    after repair slow: setup WNS 169.0 TNS 0.0, hold WNS 18.4 TNS 0.0
    after repair fast: setup WNS 325.4 TNS 0.0, hold WNS 9.3 TNS 0.0
    global route slow: setup WNS 18.4 TNS 0.0, hold WNS -16.5 TNS -16.5
    global route fast: setup WNS 200.7 TNS 0.0, hold WNS -7.7 TNS -16.0
    global route, repaired slow: setup WNS 146.7 TNS 0.0, hold WNS 14.6 TNS 0.0
    global route, repaired fast: setup WNS 345.7 TNS 0.0, hold WNS 5.3 TNS 0.0

Both global routes ended with no overflow. The top's tree is balanced against the slice's insertion delay
that its views carry: the slices' clock pins are reached about 200 to 250 ps after the clock port and the
top's registers about 450 to 530 ps after it at SS (placement parasitics, an earlier trial of the same
floorplan). That spread of about 80 ps around the mean, with a minimum input delay of 0 at the mean on
the trace inputs, leaves hold to repair on most trace input bits and on the report merger's capture of
the slices' records: the tree stage added 9,587 hold buffers and global routing 315 more. At the 30%
buffer bound of the slice the repair stopped at 9,151 buffers (RSZ-0060); the top now allows 70%.

Scan chains 32 to 38 hold 812 or 813 ``clk_core`` flops each and chain 39 the 86 ``clk_reg`` flops.

Detailed routing went from 14,278 violations after the first iteration to 2,311, 1,602, 74 and 46, then
stayed between 29 and 15 from the seventh iteration on (15 after the 45th). The iterations on the
stubborn tiles grew long: the 46th had run for 16 minutes, with 13 violations left at 90%, when the run
was stopped, 2 hours after detailed routing started, so that the session could end. No routed database
of the top exists; its GDS, sign-off run and flat timing are open. A trial of the same top at commit
7bf11f5 against the views of R1 stalled the same way, at 21 to 27 violations after 29 iterations. The
router's report of the remaining violations was not written, because the router stops only at its
iteration limit (64) or at zero violations; the next run needs a lower limit or a look at the stubborn
tiles' place (slice pin access at the spine, or the supply vias of the slice grid) first.

These are the flow's own figures on placement and global-route parasitics, so they are estimates.
