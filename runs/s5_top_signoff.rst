S5 sign-off run of the top after its hold ECO, flat timing and scan shift
=========================================================================

The routed top of T4 went through the top's hold ECO stage (``5_4_eco.odb``) and ``make top-final`` at
the content of commit dfe4625, with 8 threads. The ECO found 34 endpoints under its 5 ps margin (the
worst -10.0 ps at SS), put a BUFx2 before each, and rerouted every signal net in its guides: 14,662,
2,446, 1,782, 123, 64, 2, 2 and 0 violations, 0 antenna violations.

::

    routed, before the ECO slow: setup WNS 104.0 TNS 0.0, hold WNS -10.0 TNS -40.7
    routed, before the ECO fast: setup WNS 318.4 TNS 0.0, hold WNS -3.9 TNS -13.4
    routed slow: setup WNS 107.0 TNS 0.0, hold WNS -0.7 TNS -0.7
    routed fast: setup WNS 335.0 TNS 0.0, hold WNS 1.8 TNS 0.0

Sign-off
--------

``signoff run signoff/emuwren_csb.toml -j 6 --record`` on that layout, with the configuration of commit
c60791c, ended with **SIGNOFF FAIL**: 26 checks pass; slack, ir and gatesim fail. The three misses were
then listed in ``signoff/pending``; the run was not repeated with them. Its figures are in
``runs/signoff.csv``.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.107
     - **-0.0007** (``u_slice3/rp_data[66]`` to ``record[66]`` of the report merger; 1 of 13,070 endpoints)
   * - func
     - TT
     - +0.283
     - +0.004
   * - func
     - FF
     - +0.326
     - +0.002
   * - shift
     - SS, TT, FF
     - +5.297, +5.400, +5.465
     - as in func

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - DRC
     - 258 rules, 0 markers judged (111,193 markers in 20 rules that stock blocks also break are not
       judged); the deck ran on 185 of the die's 924 windows
   * - LVS
     - 0 shorts, 0 of 38,308 nets open, 0 of 845 ports without their label (metal and vias traced to the
       cells' pins; the slices are traced to their pins and not inside)
   * - clocks
     - clock slew 54.1 ps at TT (limit 60); port register skew 38.0 ps at SS (limit 58.8); register clock
       arrival 485.0 ps at SS (mean)
   * - crossings
     - 8 of 8 items pass
   * - IR drop
     - **fails**: VSS 2.28%, VDD 2.16% (limit 2%), as in S4
   * - gatesim
     - **fails** 24 of 24, as in S4 (see S4 for the probe with assertions off)
   * - power
     - 225.5 mW on the workload at TT, 218.0 mW of it in the slices (estimate: SRAM power is the stated
       figure)
   * - mutants, coverage
     - 29 of 30 and 18 of 20; 99.7% of lines, 99.4% of branches
   * - cells and area
     - 18,081 at synthesis, 36,974 placed (taps, fill and slices aside); die 271.134 x 328.320 um,
       89,019 um2; wire 393,115 um

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``) linked the top's final netlist with the slice's, read
the top's SPEF and the slice's SPEF once for each of the four instances, and timed each mode and corner in
a session of its own. Excerpt of ``build/flat/summary.txt``:

::

    report        setup WNS   setup TNS   hold WNS    hold TNS  (ps)
    func_SS            66.9         0.0       10.5         0.0
    func_TT           286.1         0.0       10.2         0.0
    func_FF           331.0         0.0        4.1         0.0
    shift_SS         5192.8         0.0       10.5         0.0
    shift_TT         5319.2         0.0       10.2         0.0
    shift_FF         5365.0         0.0        4.1         0.0

    report       clock      instance     pins      min      max     mean    skew  (ps, clock arrival at the pin)
    func_SS      clk_core   all         23331    440.4    533.3    488.0    92.9
    func_SS      clk_core   top          5691    460.6    529.5    487.0    68.8
    func_SS      clk_core   u_slice0     4410    463.8    533.3    500.7    69.4
    func_SS      clk_core   u_slice1     4410    440.4    509.8    477.2    69.4
    func_SS      clk_core   u_slice2     4410    452.2    521.8    489.1    69.5
    func_SS      clk_core   u_slice3     4410    449.5    519.0    486.4    69.5
    func_FF      clk_core   all         23331    271.1    333.2    298.8    62.1

    PASS flat timing: 6 reports, 0 failures

Flat timing meets setup and hold in every mode and corner. Its worst hold, +4.1 ps at FF, is inside a
slice; the slice-to-top path that misses by 0.7 ps in sign-off, which times the slice by its Liberty view,
is not the worst in flat timing. Across both levels the core clock reaches its 23,331 register and SRAM
clock pins between 440.4 and 533.3 ps at SS, a skew of 92.9 ps; the slices' means lie within 13.7 ps of
the top's. The figures rest on the SRAMs' typical-only view, so they are estimates.

Scan shift
----------

``make check-scan-top`` on the routed databases of both levels (``CHECK_TOP_DB`` and ``CHECK_SLICE_DB``
naming the two final databases) shifted all 40 chains, 23,391 flops, in 941 cycles at 100 MHz:
``PASS scan_shift emuwren_csb`` (compile 28 s, simulation 112 s).
