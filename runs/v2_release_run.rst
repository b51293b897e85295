V2 release run
==============

``make -j4 release`` in a clean clone of db01c0a with an empty build folder, on this machine (15 cores, 48 GB), with the lock beside the clone as the sign-off command
expects. The flow is that of c268824 and e62fa5e: every stage at 14 threads except the slice's ECO (8) and
the top's tree, global route and detailed route (7), which run beside it on views of the slice written from
its routed database before the ECO; the top's hold ECO folded into its one fix round, which buffers every
data input of a register that gets a clock buffer. The run started at 12:04:06 UTC and ended at
16:19:00 UTC: **4 h 14 min 54 s** of wall time, exit status 0. A CI run in another clean clone of db01c0a passed 13
of 13 beside the run's first 20 minutes.

Stages
------

Times are those of each stage's files (UTC, start to end).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - stage
     - time
     - result
   * - synthesis, floorplan and placement of both levels, slice LEF and placed views
     - 12:04 to 12:12
     - as at 8 threads: the slice's global route read before repair equals R4's and V1's (setup +70.4 ps at
       SS, hold +7.2 ps at SS and -7.6 ps at FF)
   * - slice tree and global route
     - 12:08 to 12:18
     - 41 hold buffers at global routing (R4: 41)
   * - slice guides and detailed route
     - 12:18 to 13:13
     - 7,324, 1,008, 666, 56, 2, 1, 1 and 0 violations; the router's own time 49 min 41 s, 6 h 49 min of
       CPU (8.2 of 14 threads busy); routed setup +70.7 ps at SS, hold +1.9 ps at SS and +1.0 ps at FF
   * - slice views before the ECO
     - 13:13 to 13:14
     - clock arrival at SS 263.3 to 321.3 ps over the 4,412 register and SRAM clock pins, mean 287.3 ps
   * - slice ECO (8 threads, beside the top)
     - 13:13 to 14:44
     - 14 endpoints under the 5 ps margin, 14 buffers (R4: 14), every net rerouted: 7,390 to 0 violations
       in 1 h 25 min 42 s (5.3 of 8 threads busy); after it setup +73.7 ps, hold +4.3 ps at SS and +3.2 ps
       at FF
   * - slice final, GDS, views
     - 14:44 to 14:46
     - clock arrival spread 59.1 ps at SS (R4: 59.1 ps); the slice's LEF, its three Liberty views and its
       clock file are byte-equal to those of R4 listed in the hand-off notes
   * - slice sign-off under the release bars (4 cores)
     - 14:46 to 15:13
     - **SIGNOFF PASS**, 29 checks, the record check passing on all 16 figures, every figure equal to R4's
       and S7's
   * - top tree (7 threads)
     - 13:14 to 13:18
     - 2,404 hold buffers (T6: 2,404); after repair setup +123.6 ps and hold +17.8 ps at SS, +6.3 ps at FF
   * - top global route and guides (7 threads)
     - 13:18 to 13:32
     - 47 buffers for slew; before repair setup +100.7 ps at SS, hold -6.6 ps at FF, no hold repair needed
       beyond the -10 ps threshold
   * - top detailed route (7 threads)
     - 13:32 to 14:57
     - 12,597, 1,584, 1,108, 28, 5, 5 and 0 violations; the router's own time 1 h 20 min 57 s, 8 h 48 min of
       CPU (6.5 of 7 threads busy)
   * - top fix round (14 threads)
     - 14:57 to 15:54
     - routed hold -6.5 ps at SS and -8.4 ps at FF, setup +116.6 ps at SS. 115 nets chained with 190
       repeaters (76 slice pins over 100 um from their drivers, 39 pins over 300 ps), 1 clock buffer at
       ``u_report_merger.rp_credit[1]`` (clock slew 70.0 ps), whose scan input read +22.8 ps and got three
       hold buffers in series and whose D input (+121.0 ps) none; 347 endpoints under the margins (12 ps at
       SS, 8 ps at FF) in 289 groups with 314 hold buffers, 25 of them second or third in series; 505 cells
       and 869 changed nets (V1: 523 cells); then every net rerouted, 13,219 to 0 violations. After it:
       setup +117.8 ps at SS and +326.2 ps at FF, hold +7.6 ps at SS and +0.9 ps at FF, nine endpoints left
       under the 8 ps margin at FF, all met
   * - top final, GDS
     - 15:54 to 15:56
     - 30,892 cells
   * - top sign-off under the release bars (14 jobs), flat timing, credit loops, own checks
     - 15:56 to 16:19
     - **SIGNOFF PASS**, 30 checks, the record check passing on all 17 figures; flat timing met in every
       mode and corner; the credit loop check and ``make checks`` on both final databases pass
   * - hand-off manifest (``make handoff``)
     - 16:19
     - 16 files, commit db01c0a

The run's own end lines (``release.log``):

::

    SIGNOFF PASS csb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS credit loops: at most 5 cycles at full rate, every loop over four cycles with a cause, 0 failures
    PASS reset_x
    PASS top_floorplan
    PASS scan_shift csb_slice
    PASS scan_shift emuwren_csb
    PASS flat timing: 6 reports, 0 failures
    SIGNOFF PASS emuwren_csb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing (``build/flat/summary.txt``, estimate: the SRAMs' timing view is typical only), in ps:

::

    report        setup WNS   setup TNS   hold WNS    hold TNS
    func_SS            73.7         0.0       13.3         0.0
    func_TT           258.8         0.0        8.6         0.0
    func_FF           321.2         0.0        3.0         0.0
    shift_SS         5184.4         0.0       13.3         0.0
    shift_TT         5315.2         0.0        8.6         0.0
    shift_FF         5391.6         0.0        3.0         0.0

No pin is over a Liberty slew or capacitance limit (the 33 pins on each slice's tied ``pt_release[1]``
counted apart, as before). At SS the top's registers are clocked 531.6 to 598.3 ps after the clock pin
(spread 66.7 ps), each slice's over 59.1 ps.

Against the README
------------------

Until V2 the README's figures came from the builds of R4 (slice, signed off in S7) and S11 (top). The
slice of V2 equals R4's: every sign-off figure is the same (setup +73.7 ps, hold +14.1 / +10.5 / +3.2 ps,
26,189 cells, 191,778.5 um of wire, 257,772 vias, 54.74 mW, 0.51% drop), and its LEF, Liberty views,
clock file and gate-level netlist are byte-equal to R4's; the GDS and SPEF differ in their headers' dates
(same sizes within 2 bytes). The top differs from S11's, since the flow that built it differs: its tree and
routing ran at 7 threads on the slice's views before the ECO, and one fix round replaced the ECO and the
fix round of T6 and S11.

.. list-table:: Top sign-off figures (func)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - V2
     - S11
   * - setup at SS
     - +117.8 ps
     - +118.7 ps
   * - hold at SS / TT / FF
     - +7.6 / +6.8 / +0.9 ps
     - +6.9 / +8.4 / +5.1 ps
   * - setup in shift at SS
     - +5.223 ns
     - +5.219 ns
   * - port skew at SS, clock slew at TT
     - 24.9 ps, 36.6 ps
     - 25.2 ps, 36.4 ps
   * - insertion delay and skew at the registers (SS)
     - 558.4 ps, 66.2 ps
     - 558.8 ps, 64.7 ps
   * - placed cells
     - 30,892
     - 30,910
   * - hold buffers
     - 2,718: 2,404 from the tree, 314 from the fix round
     - 2,736: 2,404, 101 from the ECO and 231 from the fix round
   * - wire, vias
     - 378,526 um, 295,597
     - 378,616 um, 295,289 vias (router)
   * - IR drop VSS / VDD, power at TT
     - 1.24% / 1.15%, 226.59 mW
     - the same
   * - flat timing: setup at SS, hold at SS / TT / FF
     - +73.7 ps, +13.3 / +8.6 / +3.0 ps
     - +73.7 ps, +13.0 / +8.2 / +2.8 ps

Every difference comes from the top's different fix: one round of 505 cells against the ECO's 101 and the
fix round's 422 in S11. Setup moved by under 1 ps. Hold at FF in sign-off fell from +5.1 to +0.9 ps, on
the report merger's ``g_slice[2].g_entry[3].record[113]`` behind ``u_slice2/rp_data[113]``, read through
the slice's Liberty view: the round's 8 ps margin at FF holds at the moment it reads the targets, and the
reroute that follows moved nine endpoints under it, none under 0. Flat timing, which reads the slice's own
cells, gives that port group +35.3 ps at FF. Flat hold improved by 0.2 to 0.4 ps. The cell count and the
hold buffers fell by 18 against S11; the top's register spread rose by 0.1 ps. The README now gives V2's
figures.

The record check compares with ``runs/signoff.csv``, which holds S7's and S11's figures, and passed at both
levels (16 and 17 figures). The record was not rewritten from V2, since ``--record`` cannot run with
``--release`` and a second top sign-off would have taken another half hour; the differences above are
within its bars.

What V2 shows for the flow
--------------------------

- The reordered flow works end to end: the top's tree, global route and detailed route beside the slice's
  ECO took 13:14 to 14:57, and the slice's sign-off ran beside the top's detailed route. The slice's ECO
  at 8 threads, beside the top's router, took 1 h 26 min against V1's 55 min at 14.
- The corrected fix round closed the miss that V1 left: the scan input of ``rp_credit[1]`` behind the
  round's clock buffer got three hold buffers and is not among the nine endpoints under the margin.
- The top's hold at FF after the round (+0.9 ps) is thinner than S11's. A larger margin at FF in the round,
  or a second look at the endpoints after the reroute, would widen it; neither was tried, as either
  restarts the top's fix round and its reroute (about an hour).
