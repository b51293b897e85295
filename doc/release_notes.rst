Emuwren-CSB release 1.0 notes
=============================

Status
------

Release 1.0 is not made. Both levels pass the sign-off command under its release bars
(``signoff run --release``): the slice ``csb_slice`` on the layout of R4 and the top ``emuwren_csb`` on the
layout of S11, both in run S11. The release run itself, ``make release`` from a clean checkout with an
empty build folder, has not been completed: at 8 threads the flow took about 8 h 40 min on this machine
before the sign-off runs, longer than a working session. A first attempt (V1, at 14 threads) signed off
the slice under the release bars and had not finished the top at the end of its session; the flow has
since been reordered to run the top's routing beside the slice's ECO. Until the run is made, the figures below
are those of the runs named beside them, built stage by stage on one machine from the commits named, and the
SHA-256 of the hand-off files in the hand-off notes (Emuwren-CSB hand-off) are those of those builds.

The figures were made by these runs (their records are in ``runs/``):

- R4 at 17fa15e: the slice from synthesis to GDS and its views; S7 at 17fa15e: its sign-off.
- T6 at 17fa15e, 23c7652 and 313e28f: the top from synthesis through its hold ECO; S11 at fe7916b: the
  top's fix round to GDS, flat timing, the credit loop check and the own checks; at 13f5034 the top's
  sign-off with ``--record`` and with ``--release``; at e93717f the slice's sign-off with ``--release``.
- CI, M3 and L1 for the checks that need no layout.

What 1.0 contains
-----------------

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

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - measured
     - run
   * - sign-off, both levels
     - SIGNOFF PASS under the release bars: the slice 29 checks, the top 30 (the comparison with the record among them)
     - S11
   * - setup at SS (1.176 ns, 850 MHz)
     - slice +73.7 ps, top +118.7 ps, flat +73.7 ps; TNS 0
     - S7, S11
   * - hold, SS / TT / FF
     - slice +14.1 / +10.5 / +3.2 ps, top +6.9 / +8.4 / +5.1 ps, flat +13.0 / +8.2 / +2.8 ps
     - S7, S11
   * - scan shift at 100 MHz
     - setup +3.665 ns (slice) and +5.219 ns (top); 8 chains of 4,404 flops in the slice and 40 chains of
       23,391 flops at the top shift in simulation
     - S7, S11
   * - flat timing, func and shift at SS, TT and FF
     - setup, hold, slew and capacitance met; worst slice input pin slew 159.3 ps at SS
     - S11
   * - static IR drop (3% per rail; 1.0% slice, 2.0% top)
     - slice 0.51%, top 1.24% (estimate: SRAM power is the stated figure)
     - S7, S11
   * - power on the workload at TT
     - slice 54.74 mW, top with its slices 226.59 mW (estimate, as above)
     - S7, S11
   * - clock tree
     - slice 320.8 ps insertion and 59.1 ps of arrival spread; top 558.8 ps insertion, its registers
       spread over 66.6 ps (aim 60 ps)
     - S7, S11
   * - cells
     - slice 26,189 placed (17,435 at synthesis), top 30,910 placed (18,081 at synthesis)
     - S7, S11
   * - hold buffers
     - slice 1,756 (aim under 1,000), top 2,736 (aim under 2,000)
     - R4, S11
   * - area
     - slice 115.344 x 150.660 um (17,378 um2), top 271.134 x 328.320 um (89,019 um2)
     - S7, S11
   * - DRC, LVS
     - both levels clean, no router violations
     - S7, S11
   * - throughput on the workload
     - 1,998 messages per 1,000 cycles (at least 1,990)
     - S7, S11
   * - bench, gate-level simulation
     - every run passes at both levels; gate-level 24 of 24 at both levels
     - S7, S11
   * - coverage
     - slice 100% of lines and 98.2% of branches; top 99.7% and 98.8%
     - S7, S11
   * - mutants
     - slice 30 of 30 and 19 of 20, top 30 of 30 and 18 of 20; the three survivors proved to change no
       port behaviour
     - S7, S11, M3
   * - credit loops
     - 4 cycles at full rate; every loop over four cycles has a cause from the bench
     - L1, S11

Timing figures on paths through an SRAM rest on the SRAMs' typical-only view with a 10% derate, and flat
timing on the flow's own extraction, so both are estimates in that sense; the hand-off notes give the
details.

What stays open
---------------

- The release run itself, ``make release`` from a clean checkout with an empty build folder, has not
  been completed (V1 above). Until it is, the SHA-256 in the hand-off notes are those of the builds named
  above, made by the flow as it stood then; the present flow makes other files (the hand-off notes say
  how it differs).
- Aims of the closure plan that are not met, with their best figures: the top's register arrival spread
  66.6 ps at SS (aim 60 ps); hold buffers 1,756 in the slice (aim under 1,000) and 2,736 at the top (aim
  under 2,000).
- The ECO stages reroute every signal net; five attempts to route only the changed nets did not converge.
  This and the two aims above stand in ``signoff/pending`` as the project's own rows.
- The kit's clock gate: OpenSTA passes no rising clock through it with ``scan_en`` at 1, so shift-mode
  timing on the kit's libraries leaves the gated registers untimed; flat timing and the sign-off command
  read a corrected copy.
- The slice's Liberty views carry no slew limit on its input pins; flat timing covers those wires, and
  the top's fix round chains every long one.
- The layouts above were built with a comment in the top's functional constraints that said every scan
  input keeps its hold check, which ``scan_en`` does not (it is held by case analysis). The comment is
  corrected in the constraints; the next top build reads the corrected file.
