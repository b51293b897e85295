S4 first full sign-off run of the top
=====================================

``signoff run signoff/emuwren_csb.toml -j 6 --record`` ran on the routed top of T4 (before its hold ECO)
with the configuration of commit 83a40a4, and ended with **SIGNOFF FAIL**: 25 checks pass; slack,
crossings, ir and gatesim fail. It took 45 minutes, 42 of them in DRC. Its figures went to
``runs/signoff.csv`` and were replaced there by S5's.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.104
     - -0.010 (``u_slice3/rp_data[92]`` to ``record[92]`` of the report merger; 11 of 13,070 endpoints)
   * - func
     - TT
     - +0.265
     - -0.004 (4 endpoints)
   * - func
     - FF
     - +0.308
     - -0.004 (8 endpoints)
   * - shift
     - SS, TT, FF
     - +5.300, +5.402, +5.465
     - as in func

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - DRC
     - 258 rules, 0 markers judged (111,341 markers in 20 rules that stock blocks also break are not
       judged); the deck ran on 185 of the die's 924 windows
   * - LVS
     - 0 shorts, 0 of 38,274 nets open, 0 of 845 ports without their label; the slices traced to their pins
       and not inside (the kit has no device extraction)
   * - clocks
     - clock slew 54.2 ps at TT (limit 60); port register skew 37.7 ps at SS (limit 58.8); register clock
       arrival 484.7 ps at SS (mean)
   * - IR drop
     - **fails**: VSS 2.28%, VDD 2.16% (limit 2%), at the middle of the west slices (u_slice2 at 57.9,
       251.0 um and u_slice0 at 57.9, 88.7 um), with the supplies on the 13 M9 pin shapes of each rail
   * - power
     - 225.5 mW on the workload at TT, of which 218.0 mW in the four slices (estimate: SRAM power is the
       stated figure)
   * - crossings
     - **failed** on the configuration: ``core_ready`` named where the crossing starts at
       ``u_core_regs.core_ready``; no entry for the slices' scan inputs or for bit 1 of ``pt_release``,
       which is tied low inside the slice; an entry from ``rst_core_n`` to ``tr_ready`` that matched no
       crossing. Commit c60791c mends the entries; ``--only crossings`` on the same layout then passed 8 of 8
   * - gatesim
     - **fails** 24 of 24 on the synthesized netlist: the slice queue's assertion ``count + writes - pops
       <= 8`` (``csb_slice_queue.sv`` line 131) fires at 1 or 2 ns in every run
   * - mutants
     - 29 of 30, 18 of 20 in control logic
   * - coverage
     - 99.7% of lines, 99.4% of branches
   * - cells
     - 18,081 at synthesis, 36,940 placed; all levels 82,353 logic cells

Gate-level failure
------------------

The assertion samples on the first clock edges, before the reset has reached the slice. The slice's
``rst_n`` comes from ``slice_rst_n``, a register without reset that copies the synchronized core reset,
and the simulation starts every register at a random value (or at all ones), so at the first edge a slice
can see ``rst_n`` high while its ``count`` holds any value. A probe after the run (not part of the
sign-off command) ran the same compiled bench on all 12 tests with three seeds and the all-ones start,
with assertions switched off at run time (``+verilator+noassert``): 48 of 48 runs printed ``BENCH PASS``.
This points at the assertion's guard and not at the netlist, but it was not proved: the fix, an assertion
that waits for a reset it has seen, changes the slice's RTL after freeze and restarts the slice, and
was not made in this pass.
