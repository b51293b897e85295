Runs
====

Each row is one run of the flow or of the sign-off command, with the commit it ran on. Slack is at SS,
0.63 V, 100 C with 5% OCV, 35 ps setup and 8 ps hold uncertainty and a 10% derate on the SRAMs, in ps.
Placement runs have ideal clocks and placement parasitics, and rest on the SRAMs' typical-only view, so
their slack figures are estimates. Hold at placement is with ideal clocks.

.. list-table:: Run table
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - abbc306
     - csb_slice
     - placement
     - -64.7
     - not kept
     - not kept
     - not run
     - not run
     - 8,345 cells + macros at synthesis
     - `P1 slice reset fanout <p1_slice_reset.rst>`_
   * - P2
     - 3beec4c
     - csb_slice
     - placement
     - +183.2
     - 0
     - +11.2
     - not run
     - not run
     - 17,190 core (9,959 placed, 58%)
     - `P2 and P3 placement <p2_p3_placement.rst>`_
   * - T1
     - 3bb9926
     - csb_slice
     - clock tree, repaired at SS and FF
     - +101.3
     - 0
     - +12.6 (SS), +2.6 (FF)
     - not run
     - not run
     - 17,190 core
     - `T1 slice clock tree <t1_slice_cts.rst>`_
   * - R1
     - 5721adb
     - csb_slice
     - detailed route and GDS
     - +31.5
     - 0
     - +16.9 (SS), +7.5 (FF)
     - 0
     - 0 (router), 0 antenna
     - 17,190 core, 29,070 cells
     - `R1 slice routed <r1_slice_route.rst>`_
   * - P3
     - 3beec4c
     - emuwren_csb
     - placement
     - +148.7
     - 0
     - +11.2
     - not run
     - not run
     - 89,020 core (73,778 placed, 83%)
     - `P2 and P3 placement <p2_p3_placement.rst>`_

   * - R2
     - 959ecfa
     - csb_slice
     - frozen RTL, synthesis to GDS
     - +73.8
     - 0
     - +10.6 (SS), -1.2 (FF)
     - 0
     - 0 (router), 0 antenna
     - 17,189 core, 29,851 cells
     - `R2 slice routed after RTL freeze <r2_slice_route.rst>`_
   * - T2
     - 7bf11f5
     - emuwren_csb
     - clock tree and global route; detailed route stopped
     - +146.7
     - 0
     - +14.6 (SS), +5.3 (FF)
     - 0
     - 15 router violations after 45 iterations
     - 89,020 die
     - `T2 top clock tree and routing <t2_top_tree_route.rst>`_
   * - T3
     - fc05d38
     - emuwren_csb
     - floorplan to global route; detailed route stopped
     - +133.1
     - 0
     - +12.5 (SS), +8.2 (FF)
     - 0
     - 10 to 16 M6 shorts for about 50 iterations
     - 89,020 die
     - `T3 top with its west pins clear of the M6 straps <t3_top_route.rst>`_
   * - R3
     - fc05d38
     - csb_slice
     - hold ECO on the routed database, GDS
     - +66.9
     - 0
     - +10.5 (SS), +4.1 (FF)
     - 0
     - 0 (router), 0 antenna
     - 17,189 core, 29,863 cells
     - `R3 slice hold ECO <r3_slice_eco.rst>`_
   * - T4
     - 83a40a4, dfe4625
     - emuwren_csb
     - floorplan to GDS, hold ECO on the routed database
     - +107.0 (+104.0 before the ECO)
     - 0
     - -0.7 (SS), +1.8 (FF); -10.0 (SS) before the ECO
     - 0
     - 0 (router), 0 antenna
     - 89,019 die, 36,974 cells
     - `T4 top routed to GDS <t4_top_route.rst>`_
   * - T5
     - a596f40 and the working tree
     - csb_slice, emuwren_csb
     - tree stage experiments on the placed slice and on T4's placed top
     - +95.2 (slice, tree stage)
     - 0
     - +4.9 (FF, slice, tree stage)
     - not run
     - not run
     - slice 1,614 hold buffers at the tree (R3: 5,109); top 2,930 (T4: 9,072)
     - `T5 clock trees balanced across their gates <t5_clock_balance.rst>`_
   * - R4
     - 17fa15e
     - csb_slice
     - synthesis to GDS and views, one ECO round
     - +73.7
     - 0
     - +4.3 (SS), +3.2 (FF)
     - 0
     - 0 (router)
     - 17,189 core, 26,189 cells, 1,742 + 14 hold buffers
     - `R4 slice rebuilt with balanced trees <r4_slice_rebuild.rst>`_
   * - T6
     - 17fa15e, 23c7652, 313e28f
     - emuwren_csb
     - synthesis to GDS, with the ECO
     - +114.6 (sign-off, S8)
     - 0
     - -3.4 (SS), -2.3 (FF) (sign-off, S8)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 26,766 cells placed, 30,488 routed; 2,404 hold buffers at the tree, 101 from the ECO
     - `T6 top rebuilt on the rebuilt slice <t6_top_rebuild.rst>`_

.. list-table:: Bench and mutant runs
   :header-rows: 1

   * - run
     - commit
     - check
     - result
     - record
   * - B1
     - 6a4c537
     - ``signoff --only design,bench`` on ``emuwren_csb``
     - 11 of 12 runs pass, ``resets`` fails
     - `B1 register access during a core reset <b1_reset_access.rst>`_
   * - B2
     - 3beec4c
     - ``signoff --only design,bench`` on both levels
     - 12 of 12 runs pass, ``bench_msgs_per_kcycle`` 1998
     - `B1 register access during a core reset <b1_reset_access.rst>`_
   * - M1
     - 554edab
     - ``signoff --only mutants`` on ``emuwren_csb``
     - 23 of 30 caught (bar 26), 14 of 20 in control logic (bar 14)
     - `M1 mutants <m1_mutants.rst>`_
   * - M2
     - 39e06e1 and the working tree
     - ``signoff --only mutants`` on both levels, after the acknowledge latency check
     - top 30 of 30 and 18 of 20, slice 30 of 30 and 19 of 20
     - `M2 mutants <m2_mutants.rst>`_
   * - L1
     - 3b0db43
     - ``make check-credit-loops``
     - PASS: every loop over four cycles has a cause from the bench
     - `L1 credit loops <l1_credit_loops.rst>`_
   * - C1
     - 6e7e6f4
     - ``.ci/run`` in a clean clone with an empty HOME
     - 12 of 12 steps pass in about 13 minutes; bench 12 of 12, coverage 99.7% of lines and 99.4% of
       branches, mutants 29 of 30 and 18 of 20, early checks pass at both levels
     - `M1 mutants <m1_mutants.rst>`_
   * - S1
     - 5721adb
     - ``signoff run signoff/csb_slice.toml`` on the routed slice
     - SIGNOFF FAIL: clocks, equiv, rtl, structure and record fail; DRC, LVS, slack, IR drop pass
     - `S1 first sign-off run of the slice <s1_slice_signoff.rst>`_
   * - F1
     - 286fb89
     - RTL freeze; outlines of both levels
     - slice core 114.912 x 149.580 um at 52.1%; top die 271.134 x 328.320 um
     - `F1 RTL freeze <f1_rtl_freeze.rst>`_
   * - S2
     - b05da34
     - ``signoff run signoff/csb_slice.toml --record`` on the routed slice of R2
     - SIGNOFF OPEN: 26 checks pass; slack open on a 1.2 ps hold miss at FF (pending)
     - `S2 sign-off run of the frozen slice <s2_slice_signoff.rst>`_
   * - S3
     - fc05d38
     - ``signoff run signoff/csb_slice.toml --record`` on the routed slice of R3
     - **SIGNOFF PASS**: 27 checks pass; setup +66.9 ps, hold +4.1 ps (FF); repeated at 9492575 with the
       new age-out check: PASS, mutants 30 of 30 and 18 of 20
     - `S3 sign-off run of the slice after the hold ECO <s3_slice_signoff.rst>`_
   * - S4
     - 83a40a4
     - ``signoff run signoff/emuwren_csb.toml --record`` on the routed top of T4 before its ECO
     - SIGNOFF FAIL: 25 pass; hold -10.0 ps (SS), IR drop 2.28%, crossings (configuration), gatesim
     - `S4 first full sign-off run of the top <s4_top_signoff.rst>`_
   * - S5
     - c60791c, dfe4625
     - ``signoff run signoff/emuwren_csb.toml --record`` on the top after its ECO; ``make flat-timing``;
       ``make check-scan-top`` on both routed levels
     - SIGNOFF FAIL: 26 pass; hold -0.7 ps (SS) on one endpoint, IR drop 2.28%, gatesim (all in
       ``signoff/pending``); flat timing met in every mode and corner; 40 chains shift
     - `S5 sign-off run of the top after its hold ECO <s5_top_signoff.rst>`_
   * - S6
     - a596f40 (build of c34c0c3)
     - ``signoff run signoff/csb_slice.toml --record`` on the slice rebuilt with balanced trees
     - SIGNOFF FAIL: 25 pass; routing, drc and lvs fail, because the ECO stage wrote its database after
       an extraction (R4)
     - `R4 slice rebuilt with balanced trees <r4_slice_rebuild.rst>`_
   * - S7
     - 17fa15e
     - ``signoff run signoff/csb_slice.toml --record`` on the slice of R4
     - **SIGNOFF PASS**: 28 pass; setup +73.7 ps, hold +3.2 ps (FF)
     - `S7 sign-off run of the rebuilt slice <s7_slice_signoff.rst>`_
   * - S8
     - 313e28f
     - ``signoff run signoff/emuwren_csb.toml -j 8 --record`` on the top of T6; ``make flat-timing``;
       ``make checks`` on both final databases
     - SIGNOFF FAIL: 24 pass; hold -3.4 ps (SS), data slew 326.5 ps (320), clock slew 61.5 ps (60);
       gatesim 24 of 24 and IR drop 1.24% pass, failing only on their pending rows; flat timing met in
       every mode and corner (setup +73.7 ps, hold +1.3 ps at FF); scan, reset and floorplan checks pass
     - `S8 sign-off run of the rebuilt top <s8_top_signoff.rst>`_
   * - S9
     - d82388d (layout), 7ae8183 (checks)
     - fix round after the top's ECO; ``signoff run signoff/emuwren_csb.toml -j 14 --record``;
       ``make flat-timing``; ``make checks`` on both final databases
     - SIGNOFF FAIL on the clocks row alone, which is then removed (OPEN): hold -2.0 ps (SS) on one
       endpoint, 15 slew-buffer inputs over 320 ps (pending); clock slew 37.4 ps; flat timing met
       (setup +73.7 ps, hold +3.0 ps at FF); checks pass
     - `S9 fix round after the top's ECO <s9_top_fix.rst>`_
   * - M3
     - 7df7862
     - ``formal/run_proof.py``: unbounded proofs for the ``w_write`` and ``pipe_empty`` survivors
     - both proved to change no port behaviour (k-induction 3 s, PDR 101 s); their bad variants fail at
       steps 271 and 65
     - `M3 proofs for the last surviving mutants <m3_mutants.rst>`_
   * - S10
     - fc58f75 (layout), ad363c4 (sign-off), 7df7862 (flat timing, checks)
     - corrected fix round after the top's ECO; ``signoff run signoff/emuwren_csb.toml -j 14 --record``;
       ``make flat-timing``; ``make checks`` on both final databases
     - **SIGNOFF PASS**: 29 pass; setup +117.4 ps, hold +7.1 ps (SS), +3.4 ps (FF); flat setup and hold
       met (+73.7 ps, +2.4 ps at FF); flat slew fails on 4 slice cells at SS, by 0.1 to 4.5 ps; checks
       pass
     - `S10 corrected fix round on the top <s10_top_signoff.rst>`_
   * - S11
     - fe7916b (layout), 13f5034 (sign-off records), e93717f (slice release run)
     - fix round with a repeater chain on every slice data pin over 100 um from its driver;
       ``signoff run signoff/emuwren_csb.toml -j 12 --record`` and ``--release`` at both levels;
       ``make flat-timing``, ``make check-credit-loops``; ``make checks`` on both final databases
     - **SIGNOFF PASS** at both levels under the release bars (slice 29 checks, top 30); setup +118.7 ps,
       hold +6.9 ps (SS), +5.1 ps (FF) at the top; flat timing met in every mode and corner with no slew
       or capacitance violation (setup +73.7 ps, hold +2.8 ps at FF); checks pass
     - `S11 fix round with slice pin chains, release sign-off <s11_release_signoff.rst>`_
   * - V1
     - f6cb86e (failed after 2 min), 6fb6449
     - first attempt at the release run: ``make -j4 release`` in a clean clone with an empty build folder,
       at 14 threads
     - the slice built and signed off under the release bars (SIGNOFF PASS, 29 checks, the record check
       passing; setup +52.9 ps, hold +8.8 ps at FF) 3 h 11 min after the start; the top
       routed at 3 h 45 min; its one fix round left hold at -10.8 ps at FF behind its own clock buffer;
       stopped in the top's sign-off at the end of the session
     - `V1 first attempt at the release run <v1_release_run.rst>`_
   * - V2
     - db01c0a
     - the release run: ``make -j4 release`` in a clean clone with an empty build folder, 12:04:06 to
       16:19:00 UTC (4 h 14 min 54 s), exit status 0
     - **SIGNOFF PASS** at both levels under the release bars (slice 29 checks, top 30, the record check
       passing at both); the slice equal to R4's; top setup +117.8 ps, hold +7.6 ps (SS), +0.9 ps (FF);
       flat timing met in every mode and corner (setup +73.7 ps, hold +3.0 ps at FF); credit loops and
       ``make checks`` pass; hand-off manifest of 16 files
     - `V2 release run <v2_release_run.rst>`_
   * - E1
     - db01c0a (databases), e9f1338 and d886cd2 (scripts)
     - ECO stages that keep their routed wires, on V2's routed slice and top before their ECO stages:
       R4's fourth attempt run to its end; held nets as special wires; held nets without guides; nets near
       the change routed with it; held nets with the router's checker and each route in a session of its
       own; the last through ``make slice-final slice-views`` on V2's build
     - R4's fourth attempt ends clean at the slice's sign-off after 55 min at 6 threads, 295 other nets
       rerouted, and stops at the top with DRT-1231; held special wires route the slice's 27 nets in under
       5 min but leave two corner spacing misses, and at the top 37 shorts; with the router's checker, four
       routes and no miss: the flow's slice ECO took 26 min 57 s (V2: 1 h 25 min 42 s), 2 other nets
       rerouted, and passes placement, routing, drc, LVS, parasitics, slack, clocks and electrical (setup
       +70.7 ps, hold +5.0 ps); the top's fix round keeps rerouting every net
     - `E1 ECO stages that keep their routed wires <e1_kept_wire_eco.rst>`_
   * - E2
     - db01c0a (layouts), e9f1338 and 89b596c (views, final-stage report, configuration)
     - slice views with input pin slew limits, written from V2's final slice; ``signoff run
       signoff/emuwren_csb.toml --only electrical`` on V2's top with them and with a copy lowered to 100 ps;
       the final stage's macro input pin slew lines on V2's final databases
     - 599 pins at 320 ps in each view, otherwise equal to V2's; electrical passes with them and fails on 32
       slice pins at SS with the lowered copy, so sign-off reads the limit; the slices' worst input pin on
       V2's layout 163.8 ps (``u_slice3/scan_in[7]``), the SRAMs' 83.2 and 78.8 ps (limit 227 ps)
     - `E2 slew limits on the slice's input pins <e2_view_slew_limits.rst>`_
   * - E3
     - db01c0a (databases), 9241ca0 (``scripts/eco_route_probe.py`` with ``CROSS_OLD_DB``)
     - the top's fix round routed with its changed nets and the 974 held nets that cross its 417 new or
       changed cells on M1 or M2, the other 30,288 held as special wires, the router's checker after the
       route (6 threads, beside V3)
     - the route ends, with no DRT-1231 and no shorts on new pins, at 15.6 GB: 2,018 violations after the
       first pass, 4 after the last, 1 h 01 min; the checker finds 124 violations naming a routed net
       (corner spacing and end-of-line against held wires); stopped in the second route. Bounded to passes
       0 to 4: the route takes 21 min 41 s and the checker finds 123; stopped in the second route for
       memory beside the release run. The fix round keeps rerouting every net
     - `E3 the top's fix round with the nets that cross its new cells routed <e3_top_crossing_route.rst>`_
   * - V3
     - f63e914
     - release run of 1.1: ``make -j4 release`` in a clean clone with an empty build folder, 01:32:42 to
       05:33:20 UTC (4 h 00 min 38 s), exit status 2; then ``signoff run --record`` at both levels on its
       build, and the release bars again with that record
     - slice **SIGNOFF PASS** under the release bars (29 checks), its ECO keeping its wires (2 other nets,
       28 min); top SIGNOFF FAIL on the record check alone (setup +72.1 ps against S11's +118.7 ps, bar
       23.5 ps), hold +11.4 ps (SS), +5.7 ps (FF); flat timing met in every mode and corner (setup +70.7 ps,
       hold +0.4 ps at FF); credit loops and ``make checks`` pass; with V3's record (1d45ba5), ``--release``
       on V3's build: SIGNOFF PASS at both levels (29 and 30 checks)
     - `V3 release run (release 1.1) <v3_release_run.rst>`_
   * - D1
     - 2a2c870 (RTL of the build), e7448cf (records), 1d7a7d0 (sign-off)
     - both levels built again for the repaired RTL: ``make -j4 top-final slice-final slice-views netlists
       flat-timing`` in a clean clone with an empty build folder, 12:52:17 to 15:56:59 UTC (3 h 04 min 42
       s), exit status 0; ``signoff run --record`` at both levels; ``make -j4 signoff`` on that build
     - **SIGNOFF PASS** at both levels (slice 29 checks, top 30, the record check passing on D1's record);
       slice setup +72.8 ps, hold +5.2 ps (FF), its ECO routing every net again after one held route; top
       setup +94.2 ps, hold +7.9 ps (SS), +1.5 ps (FF); flat timing met in every mode and corner (setup
       +72.8 ps, hold +5.2 ps at FF); credit loops, the SLVT share and ``make checks`` pass
     - `D1 layout of the repaired design <d1_repair_run.rst>`_
