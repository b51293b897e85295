Emuwren-CSB release notes
==========================

Repaired design (built and signed off, not released)
----------------------------------------------------

The repaired design mends four behaviours at the ports that broke the interface specification, and adds
a check of the SLVT share. Its layout, run D1 (``runs/``), is both levels built again from RTL to GDS with
the 1.1 flow on the RTL of 2a2c870, and signed off at 1d7a7d0: both levels pass the sign-off command
(SIGNOFF PASS, the slice 29 checks and the top 30), flat timing is met in every mode and corner, and
the credit loop check and the project's own checks pass. No ``make release`` has been run on it, so it is
not a release. The hand-off notes (Emuwren-CSB hand-off) give its files.

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - 1.0 and 1.1
     - repaired
   * - a sharer answers ``SNP_SHARED`` with result S
     - it leaves the sharers, so a later ``EVICT`` from it makes record 2 and its ``COMP`` record 4, and
       a later ``RD_SHARED`` from it passes
     - it stays a sharer; a response from an agent that no longer holds the line changes nothing
   * - ``AGE_LIMIT`` or ``SLICE_AGE_LIMIT`` written while entries are open
     - each entry keeps the limit under which it opened, so an entry opened with ageing off never ages
       out
     - the limit in force applies to every open entry, and entries open while the checker is disabled
       still age out
   * - the checker disabled while a slice's table is full
     - the channel 0 credits held by the throttle stay held until the next enable or an age-out
     - no credit is held while ``CONTROL.enable`` is 0
   * - ``rst_core_n`` asserted during a register access
     - the port read the reset unsynchronized, so its flops could take different branches: a stuck
       request, a hung handshake or a wrong value acknowledged as good
     - the port reads the reset through one ``clk_reg`` flop and acknowledges with ``reg_error`` on edge
       1, edge 2 or the second edge after the assertion (interface specification, Acknowledge latency)

The interface specification states the four rules, and twelve more of its passages were made true or
complete without a change to the design. ``make check-vt-synth`` (in CI) and ``make check-vt-final`` (in
``make signoff``) count the SLVT share of each level, 0% in D1.

Figures of the repaired design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - measured
     - against 1.0 (V2)
   * - setup at SS (1.176 ns, 850 MHz)
     - slice +72.8 ps, top +94.2 ps, flat +72.8 ps; TNS 0
     - +73.7, +117.8 and +73.7 ps
   * - hold, SS / TT / FF
     - slice +14.2 / +9.7 / +5.2 ps, top +7.9 / +5.3 / +1.5 ps, flat +15.2 / +9.3 / +5.2 ps
     - slice +14.1 / +10.5 / +3.2, top +7.6 / +6.8 / +0.9, flat +13.3 / +8.6 / +3.0 ps
   * - scan shift at 100 MHz, setup
     - slice +3.671 ns, top +5.299 ns
     - +3.665 and +5.223 ns
   * - static IR drop
     - slice 0.50%, top 1.23% (estimate: SRAM power is the stated figure)
     - 0.51% and 1.24%
   * - power on the workload at TT
     - slice 54.50 mW, top with its slices 225.25 mW (estimate, as above)
     - 54.74 and 226.59 mW
   * - clock
     - the top's registers spread over 71.2 ps at SS in flat timing (aim 60 ps), each slice over 56.5 ps
     - 66.7 and 59.1 ps
   * - cells
     - slice 18,456 at synthesis and 26,376 placed, top 18,162 and 30,484
     - 17,435 and 26,189, 18,081 and 30,892
   * - hold buffers
     - slice 1,308 (aim under 1,000), top 2,243 (aim under 2,000)
     - 1,756 and 2,718
   * - SLVT share
     - 0% at both levels
     - 0% (not checked by a script then)
   * - DRC, LVS, throughput, coverage
     - both levels clean; 1,998 messages per 1,000 cycles; slice 100% of lines and 98.2% of branches, top
       99.7% and 98.8%
     - the same

The slice's hold ECO in D1 routed every net again after its first held route (1 h 20 min); the top's
fix round took 27 minutes. ``runs/d1_repair_run.rst`` has the stages and the table against V3.

What stays open
~~~~~~~~~~~~~~~

- A release: no ``make release`` has been run on the repaired design.
- The ECO aims: the slice's ECO routed every net again in D1 (aim 15 minutes); the top's fix round
  reroutes every net, and its reroute left 38 untouched endpoints under the round's margins (aim none),
  all met. The top's hold at FF is +1.5 ps in its sign-off.
- The top's registers' arrival spread, 71.2 ps at SS (aim 60 ps), and the hold buffers (aims 1,000 in a
  slice and 2,000 at the top).
- ``signoff/pending`` holds these as the project's own rows.

Release 1.1 (built, not released)
---------------------------------

Release 1.1 is the flow of f63e914 on the frozen RTL of 1.0. Its build, V3 (``runs/``), is ``make -j4
release`` in a clean clone of f63e914 with an empty build folder, 4 h 00 min 38 s on this machine. Both
levels were built from RTL to GDS; the slice passed the sign-off command under its release bars (SIGNOFF
PASS, 29 checks); flat timing met setup, hold, slew and capacitance in every mode and corner; the credit
loop check and the project's own checks passed. The top's sign-off under the release bars failed on one
item, the record check: its setup slack, +72.1 ps at SS, lay 46.6 ps from the record of S11, a 1.0-era
build, against a bar of 23.5 ps. Every other check of the top passed. V3's figures were then written to
the record (``signoff run --record`` at both levels). 1.1 is released when ``make -j4 release`` in a clean
clone of the commit that holds that record passes in one run; until then the released hand-off is 1.0's.

What changes from 1.0
~~~~~~~~~~~~~~~~~~~~~

- The slice's hold ECO routes only the nets that it changes, with every other wire held as a special wire
  and the router's own checker after each route, each route in a session of its own (``ECO_REROUTE =
  changed``, ``flow/eco_route.py``; E1). In V3: 14 buffers and 27 changed nets, as in 1.0; four routes;
  2 other nets got new wires (1.0: every net rerouted); 28 minutes for the stage (1.0: 1 h 31 min); the
  untouched endpoints moved by -4.0 to +1.0 ps. Where violations naming a routed net are left, it routes
  every net again.
- The slice's Liberty views give each input pin the slew limit under which the slice was signed off
  (320 ps at every corner), and the top's repair and sign-off read it (E2).
- Each level's final stage reports the worst slew at its macros' input pins: in V3 the slices' 92.4 ps at
  SS on ``u_slice0/rst_n``, the SRAMs' 83.4 and 78.7 ps.
- The top's fix round still reroutes every net: with the other wires held, the router leaves shorts on new
  buffers' pins (E1) or, with the nets over the new cells routed too, corner spacing and end-of-line misses
  against held wires that its checker finds (E3).

Because the top's placement repair reads the views' new limits, the top differs from 1.0's from its
first repair on: setup at SS +72.1 ps (1.0: +117.8 ps), hold at FF +5.7 ps (1.0: +0.9 ps), 31,375 cells
(1.0: 30,892), 3,127 hold buffers (1.0: 2,718), its registers' arrival spread 74.6 ps (1.0: 66.2 ps).
The slice's figures move only by its ECO: setup +70.7 ps (1.0: +73.7 ps), hold at FF +5.0 ps (1.0: +3.2
ps). ``runs/v3_release_run.rst`` has the table against 1.0.

What stays open for 1.1
~~~~~~~~~~~~~~~~~~~~~~~

- The release run itself: a clean-clone ``make -j4 release`` of the commit that holds V3's record, in one
  run, with both levels at SIGNOFF PASS under the release bars.
- The ECO aims: the slice's ECO takes 28 minutes (aim 15); the top's fix round reroutes every net, and
  its reroute left 22 untouched endpoints under the round's margins (aim none), all met.
- The top's registers' arrival spread, 74.2 ps at SS in flat timing (aim 60 ps); the top's tree drives
  ``u_slice2``'s clock pin at 127.3 ps of slew, and its registers are clocked 45 ps after the other
  slices'.
- Hold buffers: 1,756 in the slice (aim under 1,000), 3,127 at the top (aim under 2,000).
- Flat hold at FF is +0.4 ps, met, on a path inside ``u_slice2`` that reads +5.0 ps in the slice alone.

Release 1.0
-----------

Status
~~~~~~

Release 1.0 is made at commit db01c0a, and is rebuilt from it: a clean clone checked out at db01c0a, then
``make -j4 release``, with the lock beside the clone. ``make -j4 release`` ran in a clean clone of db01c0a with an
empty build folder in one run of 4 h 14 min 54 s on this machine (15 cores, 48 GB), from 12:04:06 to
16:19:00 UTC, and ended with status 0 (run V2, recorded in ``runs/``): both levels from RTL to GDS, the
sign-off command at each level under its release bars (SIGNOFF PASS, the slice ``csb_slice`` 29 checks and
the top ``emuwren_csb`` 30), flat timing across both levels, the credit loop check, the project's own
checks on both final databases, and the hand-off manifest. The figures below are those of V2, and the
SHA-256 in the hand-off notes (Emuwren-CSB hand-off) those of its files. CI passed 13 of 13 in a clean
clone of db01c0a with an empty HOME.

Before V2, the figures came from runs built stage by stage: R4 and S7 (the slice), T6 and S11 (the top).
V2's slice equals R4's figure for figure; its top was built by the present flow (tree and routing beside
the slice's ECO, one fix round) and differs from S11's by under 1 ps of setup and by 4.2 ps of hold at FF
in the top's sign-off (V2's record compares them). V1, the first attempt at the release run, ended in a
hold miss that the fix round now prevents.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The specification (Emuwren-CSB specification) and the interface specification (Emuwren-CSB
  interface), with the review of the plan against the requirements (Emuwren-CSB design review).
- RTL of both levels: ``rtl/common/`` (package, clock gate, synchronizers), ``rtl/slice/`` (the slice with
  its state pipeline, pending table, data path, queue, formatter and registers, and wrappers of its six
  SRAMs) and ``rtl/top/`` (trace ingress, dispatch, report merger, core registers and register port). The
  RTL was frozen at F1; the one later change guards three slice assertions until a reset has been seen.
- Verification: the top-level testbench ``tb/`` with its twelve runs, gate-level simulation of both routed
  levels, the Python reference model and the two Murphi models in ``model/``, line and branch coverage,
  mutants, and the proofs in ``formal/`` that the three surviving mutants change no port behaviour.
- Constraints of both levels in the functional and scan shift modes (``constraints/``), with the slice
  budgets of the specification.
- The flow: OpenROAD stages in Tcl under make, with floorplan, pin placement, scan and the ECO stages in
  Python on OpenDB (``flow/``, ``mk/``, ``flow/settings.mk``), the south-edge pin order (``pins/``), and the
  sign-off configurations of both levels (``signoff/``).
- The project's own checks (``scripts/``, ``tests/``): scan shift through every chain, the four-state reset
  simulation, flat timing across both levels, channel widths and the south pin order, credit loops, and the
  hand-off manifest.
- Hand-off files, rebuilt by make and listed in the hand-off notes: the GDS of both levels, the slice's LEF
  and Liberty views for SS, TT and FF, the gate-level netlists and SPEF of both levels, and the flat timing
  reports.

Figures of 1.0
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - measured
     - run
   * - sign-off, both levels
     - SIGNOFF PASS under the release bars: the slice 29 checks, the top 30 (the comparison with the record among them)
     - V2
   * - setup at SS (1.176 ns, 850 MHz)
     - slice +73.7 ps, top +117.8 ps, flat +73.7 ps; TNS 0
     - V2
   * - hold, SS / TT / FF
     - slice +14.1 / +10.5 / +3.2 ps, top +7.6 / +6.8 / +0.9 ps, flat +13.3 / +8.6 / +3.0 ps
     - V2
   * - scan shift at 100 MHz
     - setup +3.665 ns (slice) and +5.223 ns (top); 8 chains of 4,404 flops in the slice and 40 chains of
       23,391 flops at the top shift in simulation
     - V2
   * - flat timing, func and shift at SS, TT and FF
     - setup, hold, slew and capacitance met; worst slice input pin slew 159.3 ps at SS (read in S11
       only)
     - V2; S11
   * - static IR drop (3% per rail; 1.0% slice, 2.0% top)
     - slice 0.51%, top 1.24% (estimate: SRAM power is the stated figure)
     - V2
   * - power on the workload at TT
     - slice 54.74 mW, top with its slices 226.59 mW (estimate, as above)
     - V2
   * - clock tree
     - slice 320.8 ps insertion and 59.1 ps of arrival spread; top 558.4 ps insertion, its registers
       spread over 66.7 ps (aim 60 ps)
     - V2
   * - cells
     - slice 26,189 placed (17,435 at synthesis), top 30,892 placed (18,081 at synthesis)
     - V2
   * - hold buffers
     - slice 1,756 (aim under 1,000), top 2,718 (aim under 2,000)
     - V2
   * - area
     - slice 115.344 x 150.660 um (17,378 um2), top 271.134 x 328.320 um (89,019 um2)
     - V2
   * - DRC, LVS
     - both levels clean, no router violations
     - V2
   * - throughput on the workload
     - 1,998 messages per 1,000 cycles (at least 1,990)
     - V2
   * - bench, gate-level simulation
     - every run passes at both levels; gate-level 24 of 24 at both levels
     - V2
   * - coverage
     - slice 100% of lines and 98.2% of branches; top 99.7% and 98.8%
     - V2
   * - mutants
     - slice 30 of 30 and 19 of 20, top 30 of 30 and 18 of 20; the three survivors proved to change no
       port behaviour
     - V2, M3
   * - credit loops
     - 4 cycles at full rate; every loop over four cycles has a cause from the bench
     - L1, V2

Timing figures on paths through an SRAM rest on the SRAMs' typical-only view with a 10% derate, and flat
timing on the flow's own extraction, so both are estimates in that sense; the hand-off notes give the
details.

What stays open in 1.0
~~~~~~~~~~~~~~~~~~~~~~

- Aims of the closure plan that are not met, with their best figures: the top's register arrival spread
  66.7 ps at SS (aim 60 ps); hold buffers 1,756 in the slice (aim under 1,000) and 2,718 at the top (aim
  under 2,000).
- The ECO stages reroute every signal net; five attempts to route only the changed nets did not converge.
  This and the two aims above stand in ``signoff/pending`` as the project's own rows.
- The kit's clock gate: OpenSTA passes no rising clock through it with ``scan_en`` at 1, so shift-mode
  timing on the kit's libraries leaves the gated registers untimed; flat timing and the sign-off command
  read a corrected copy.
- The slice's Liberty views carry no slew limit on its input pins; flat timing covers those wires, and
  the top's fix round chains every long one.
- The top's hold at FF in its sign-off is +0.9 ps, on the report merger's ``record[113]`` of
  ``g_slice[2].g_entry[3]``, read through the slice's Liberty view; flat timing gives that port group
  +35.3 ps. The fix round's margin at FF holds when it reads its targets, and its reroute left nine
  endpoints under that margin, all met.
- The slices' worst input pin slew was read in S11 (159.3 ps at SS), not on V2's layout; flat timing of V2
  has no pin over its Liberty limit.
