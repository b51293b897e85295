S8 sign-off run of the rebuilt top, flat timing and scan shift
==============================================================

The routed top of T6 went through its hold ECO (``5_4_eco.odb``) and ``make top-final`` at commit 313e28f
(the flow of 23c7652), with 8 threads, on the slice of R4 and S7. Then, on that layout:
``signoff run signoff/emuwren_csb.toml -j 8 --record`` with the configuration of 313e28f, ``make
flat-timing``, and ``make checks CHECK_SLICE_DB=build/csb_slice/6_final/final.odb
CHECK_TOP_DB=build/emuwren_csb/6_final/final.odb``.

ECO
---

The ECO found 101 endpoints under its 5 ps margin (the worst -8.4 ps at FF and -6.5 ps at SS), put a
BUFx2 before each on fill next to its load, changed 185 nets, and rerouted every signal net in its guides
in 1 h 25 min (0 violations, 0 antenna violations). The reroute moved hold on endpoints that it did not
touch: ``record[114]`` of the report merger's third slice entry, above the margin before, came out at
-3.4 ps at SS.

::

    routed, before the ECO slow: setup WNS 116.6, hold WNS -6.5 ps
    routed, before the ECO fast: setup WNS 327.1, hold WNS -8.4 ps
    round 1, after the ECO slow: setup WNS 114.6, hold WNS -3.4 ps
    round 1, after the ECO fast: setup WNS 327.6, hold WNS -2.3 ps

Sign-off
--------

::

    SIGNOFF FAIL emuwren_csb (not signed off): 24 passed; failed: gatesim, ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

gatesim and ir failed only on their rows in ``signoff/pending``, under which nothing failed any more: the
gate-level simulation passes 24 of 24 with the guarded slice assertions, and the static IR drop is 1.24%
against 2.0%. Both rows are removed. Three misses remain, each by a few ps:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - check
     - miss
     - cause
   * - slack, hold
     - -3.4 ps at SS, -1.3 ps at TT, -2.3 ps at FF, ``u_slice3/rp_data[114]`` to
       ``u_report_merger.g_slice[3].g_entry[0].record[114]/D``; at FF also ``scan_in[32]`` to the scan input
       of ``u_msg_ingress0.capture_opcode_agent[2]`` (-0.3 ps) and ``u_slice2/rp_data[112]`` to
       ``g_slice[2].g_entry[3].record[112]`` (-0.3 ps)
     - the slice output runs straight to the merger's register with no cell between, and the ECO's
       reroute of every net changed its wire. Timed on the slice's Liberty view, the slice's own tree takes
       the early derate with no reconvergence credit, so the same path is +11.9 ps at SS in flat timing.
       The port path is +12.2 ps in the flow's session and -0.3 ps in sign-off's, because the port budget
       counts from a reference register near the mean clock arrival, which each session picks with the
       corners that it has loaded: at FF sign-off's reference arrives at 315.9 ps and the flow's at
       328.3 ps.
   * - electrical, slew
     - 326.5 ps at ``output5965/A`` (limit 320 ps), at every corner
     - a 198 um wire from a BUFx24 near the spine to the output buffer of ``scan_out[26]`` at the west edge,
       lengthened by the reroute
   * - clocks, slew
     - 61.5 ps at TT (limit 60 ps) at the clock pin of ``u_report_merger.rp_credit[1]``
     - the flop stands 60 um from the clock balance buffer that drives it and four flops next to it

Figures of S8 (the previous rows of the top in ``runs/signoff.csv`` were S5's):

.. list-table::
   :header-rows: 1

   * - figure
     - S8
     - S5 (previous layout)
   * - setup slack at SS, TT, FF (func)
     - +114.6, +254.5, +314.1 ps
     - +107.0, +283, +326 ps
   * - hold slack at SS, TT, FF (func and shift)
     - **-3.4**, **-1.3**, **-2.3** ps
     - -0.7, +4, +2 ps
   * - shift setup at SS
     - +5.301 ns
     - +5.297 ns
   * - clock latency, skew at SS; clock slew at TT
     - 558.9 ps, 63.7 ps; **61.5 ps**
     - not kept; 54.1 ps
   * - port skew
     - 25.1 ps (limit 58.8)
     - 38.0 ps
   * - placed cells of the top's own logic, cell area
     - 30,488, 4,733.2 um2
     - 36,974, 5,117.4 um2
   * - wire, vias
     - 375,331 um, 291,924
     - 393,115 um
   * - power at TT on the workload, four slices included
     - 226.57 mW (estimate: SRAM power is the stated figure)
     - 225.5 mW
   * - static IR drop, worst rail
     - 1.24% (8.68 mV) on VSS
     - **2.28%**
   * - gate-level simulation
     - 24 of 24
     - **0 of 24**
   * - DRC, LVS, router violations
     - 0 markers judged, LVS clean, 0
     - 0, clean, 0
   * - coverage, mutants
     - 99.7% of lines, 98.8% of branches; 30 of 30, 18 of 20
     - 99.7%, 99.4%; 30 of 30, 18 of 20

The drc check took 51 minutes of the run's 57.

Worst paths
-----------

Setup at SS, from sign-off's report: ``u_core_regs.data_discard_count[2]`` to ``data_discard_count[31]``
(+114.6 ps) and to ``data_discard_count[29]`` (+156.7 ps), the carry of a 32-bit event counter; and
``u_report_merger.rpt_valid`` to ``record_count[31]`` (+143.2 ps), the carry of the merger's 32-bit record
counter. The next is ``rpt_data[81]`` to its port (+151.9 ps), which the 590 ps output budget limits.

Hold at FF: the three misses above, ``u_slice3`` to ``record[114]`` (-2.3 ps), ``scan_in[32]`` to
``capture_opcode_agent[2]`` (-0.3 ps) and ``u_slice2`` to ``record[112]`` (-0.3 ps).

IR drop
-------

Static drop with the supplies at the top's 25 M9 pin shapes of each rail, from sign-off's
``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``, read by ``scripts/ir_map.py``. The command models each
slice as one load at its centre, which is where the drop is worst:

::

    VSS: 97364 pins, worst drop 1.24% (8.68 mV) at (213.2, 251.0) um, u_slice3
    block u_slice0: 1.18%   block u_slice1: 1.19%   block u_slice2: 1.23%   block u_slice3: 1.24%
    VDD: 97364 pins, worst drop 1.15% (8.07 mV) at (57.9, 88.7) um, u_slice0
    block u_slice0: 1.15%   block u_slice1: 0.96%   block u_slice2: 1.05%   block u_slice3: 0.85%
    worst drop (%) by tile of 67.8 x 82.1 um, north row first (VSS):
        1.23   0.07   0.04   1.24
        0.06   0.23   0.13   0.00
        1.18   0.35   0.14   1.19
        0.05   0.50   0.34   0.00

The drop maps are ``emuwren_csb_ir_VSS.png`` and ``emuwren_csb_ir_VDD.png`` (written by
``python3 scripts/ir_map.py build/signoff/emuwren_csb/ir/VSS.voltage.csv --rail VSS --die 271.134 328.320
--block 'u_slice[0-3]' --png runs/emuwren_csb_ir_VSS.png``; blue no drop, red the worst). With the slice's
own 0.51% (S7) the sum is 1.75%, inside the 3% of each rail. S5's 2.28% on the previous grid came down
with the M8 and M9 straps at 10.8 um (T6); the estimate was 1.23%.

Flat timing
-----------

``make flat-timing`` on the final databases of both levels (the slice of R4 and this top), all four slice
instances annotated with the slice's SPEF:

::

    report        setup WNS   setup TNS   hold WNS    hold TNS  (ps)
    func_SS            73.7         0.0       11.9         0.0
    func_TT           260.8         0.0        6.5         0.0
    func_FF           322.3         0.0        1.3         0.0
    shift_SS         5067.4         0.0       11.9         0.0
    shift_TT         5176.4         0.0        6.5         0.0
    shift_FF         5247.9         0.0        1.3         0.0
    PASS flat timing: 6 reports, 0 failures

Clock arrival at SS over every register and SRAM clock pin, from the same run:

::

    func_SS      clk_core   all         23331    530.8    609.4    562.9    78.7
    func_SS      clk_core   top          5691    531.9    597.7    560.7    65.7
    func_SS      clk_core   u_slice0     4410    532.1    591.2    556.2    59.1
    func_SS      clk_core   u_slice1     4410    545.1    604.2    569.1    59.1
    func_SS      clk_core   u_slice2     4410    550.3    609.4    574.4    59.1
    func_SS      clk_core   u_slice3     4410    530.8    589.8    554.8    59.1

The slices' registers lie from 29.9 ps before to 48.7 ps after the top's mean of 560.7 ps, inside the aim
of 60 ps. The top's own registers spread over 65.7 ps, 5.7 ps over the aim of 60 ps.

Own checks
----------

``make checks`` on the final databases: scan shift through the slice's 8 chains (4,404 flops) and the
top's 40 chains (23,391 flops, 941 cycles at 100 MHz), the four-state reset simulation (27 control
outputs; ``tr_ready`` rose 129 core cycles after both resets), and the top floorplan check (680 south pins
in the order of the file, channels of 11.964 um) all pass.

Hold buffers
------------

2,404 from the tree stage, none from global route (its margin is -10 ps), 101 from the ECO: 2,505 at the
top against the aim of under 2,000.
