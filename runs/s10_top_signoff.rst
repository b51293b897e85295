S10 corrected fix round on the top, and its sign-off run
========================================================

The fix round after the top's ECO (``flow/eco_fix.py``, stage ``5_5_fix.odb``) ran again from the ECO's
database of S9 with the corrections of f4c539c and fc58f75, through ``make top-final``, with 8 threads, at
fc58f75. On that layout: ``signoff run signoff/emuwren_csb.toml -j 14 --record`` at ad363c4, and
``make flat-timing`` and ``make checks CHECK_SLICE_DB=build/csb_slice/6_final/final.odb
CHECK_TOP_DB=build/emuwren_csb/6_final/final.odb`` at 7df7862 (flow, flat timing and check scripts as at
fc58f75). The slice is that of S7.

The fix round
-------------

Its changes against S9:

- the loads of a net that are within 20 ps of the hold margin go behind the same buffer as the load that
  misses it, since a buffer on one load takes wire and load off the others and speeds them up (S9);
- a data pin over 300 ps of slew at SS, a slice pin included, gets a chain of repeaters from its driver,
  one every 100 um along the L-shaped path whose points lie nearer free sites, where S9 put one buffer
  halfway. The slices' Liberty views carry no slew limit on their pins, but the slice's cells behind them
  have one, and S9's flat timing found 23 of them over 320 ps (up to 761 ps), with S9's buffers' inputs.

It put in 334 buffers before one reroute of every signal net: 102 BUFx4 repeaters on 39 nets (26 of them
to slice ``scan_in`` pins, from the top's scan ports at the south-west corner, 271 to 473 um away; 10 to
``cfg_wdata`` of the north slices; 3 top cells), one BUFx4 at the clock pin of ``rp_credit[1]``, and 231
BUFx2 hold buffers for 255 endpoints under 12 ps at SS, 8 ps at FF or 21 ps at FF from input ports, with
91 sibling loads on the same nets. At the global-route estimate on the ECO's database, every repeater input
read 36 to 111 ps.

::

    routed, before the fix slow: setup WNS 114.6, hold WNS -3.4 ps
    routed, before the fix fast: setup WNS 327.6, hold WNS -2.3 ps
    after the fix slow: setup WNS 117.4, hold WNS 7.1 ps
    after the fix fast: setup WNS 326.9, hold WNS 3.4 ps

The router took 1 h 41 min (9,941, 1,503, 935, 25, 6, 6 and 0 violations; 376,187 um, 294,503 vias). After
it, 30 endpoints were under the round's own margins (the worst +7.0 ps at FF) and four slice pins,
``cfg_wdata[5]`` and ``cfg_wdata[6]`` of ``u_slice2`` and ``u_slice3``, over 300 ps (313.0 to 316.3 ps),
which the reroute had taken over the target.

Sign-off
--------

::

    SIGNOFF PASS emuwren_csb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run on the same layout at 7df7862 failed only on the two pending rows of S9, under which nothing
failed any more (slack, electrical); it was stopped during drc, the rows were removed (ad363c4), and the
run above made.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - S10
     - S9
   * - setup, func, SS / TT / FF
     - +117.4 / +254.6 / +313.9 ps
     - +115.8 / +254.9 / +314.0 ps
   * - hold, func, SS / TT / FF
     - +7.1 / +8.6 / +3.4 ps
     - **-2.0** / +1.4 / +0.9 ps
   * - setup, shift, SS
     - +5.227 ns
     - +5.184 ns
   * - data slew, clock slew at TT
     - met; 36.9 ps
     - **15 pins over 320 ps**; 37.4 ps
   * - clock insertion, skew at the registers (sign-off's figures)
     - 558.0 ps, 64.6 ps
     - not recorded
   * - port skew
     - 25.0 ps (limit 58.8)
     - 25.3 ps
   * - IR drop, worst rail
     - 1.24% (8.68 mV)
     - 1.24%
   * - power on the workload at TT (estimate: SRAM power is the stated figure)
     - 226.58 mW
     - 226.58 mW
   * - placed cells, cell area
     - 30,822, 4,760.5 um2
     - 30,783, 4,755.9 um2
   * - DRC, LVS, router violations
     - 0 markers judged, clean, 0
     - 0, clean, 0
   * - gate-level simulation, bench, coverage, mutants
     - 24 of 24, 16 of 16, 99.7% of lines and 98.8% of branches, 30 of 30 and 18 of 20
     - the same

The drc check took 39 minutes at 14 jobs, with a routing experiment at 4 threads beside it.

Worst paths
-----------

Setup at SS, from sign-off's report: ``u_core_regs.data_discard_count[2]`` to ``data_discard_count[31]``
(+117.4 ps), the carry of a 32-bit event counter; ``u_report_merger.rpt_valid`` to ``record_count[31]``
(+141.5 ps), the carry of the merger's 32-bit record counter; and ``rpt_data[81]`` to its port (+152.2
ps), which the 590 ps output budget limits.

Hold at FF: a scan hop from ``u_data_ingress.g_pair[1].data[221]`` to ``u_report_merger.rp_credit[1]/SI``
(+3.4 ps), and ``u_slice3`` to ``record[121]`` of entry 1 (+5.9 ps) and to ``record[102]`` of entry 0
(+6.6 ps), both on the slice's view, whose hold at its outputs counts from the mean register arrival with a
minimum delay of 0. The fix round's 8 ps margin at FF sets these figures; the reroute after it moves
untouched endpoints by a few ps.

Flat timing
-----------

::

    report        setup WNS   setup TNS   hold WNS    hold TNS  (ps)
    func_SS            73.7         0.0       13.0         0.0
    func_TT           261.5         0.0        7.8         0.0
    func_FF           323.2         0.0        2.4         0.0
    shift_SS         5179.2         0.0       13.0         0.0
    shift_TT         5308.1         0.0        7.8         0.0
    shift_FF         5384.4         0.0        2.4         0.0

    report         slew  on tie nets  capacitance  (pins over the Liberty limits)
    func_SS           4           33            0
    func_TT           0           33            0
    func_FF           0           33            0
    shift_SS          4           33            0
    shift_TT          0           33            0
    shift_FF          0           33            0

    FAIL func_SS: max slew at u_slice3/hold11004/A, slack -4.5
    FAIL func_SS: max slew at u_slice3/hold11056/A, slack -3.1
    FAIL func_SS: max slew at u_slice2/hold11004/A, slack -0.8
    FAIL func_SS: max slew at u_slice2/hold11056/A, slack -0.1

Setup and hold are met in every mode and corner. The electrical part, new in fc58f75, fails at SS on four
slice cells, the hold buffers right behind ``cfg_wdata[5]`` and ``cfg_wdata[6]`` of the north slices:
the top drives those pins at 313 to 316 ps and the slice's wire adds up to 8.5 ps. Neither level's
sign-off sees them, since the slice's views carry no slew limit on its pins. On S9's layout the same
check found 23 such pins, up to 761 ps. The 33 pins on tie nets are the top's loads of each slice's
``pt_release[1]``, which the slice ties low; their slew comes from the tie cell's missing drive and is
counted apart.

Worst slack across each group of slice ports, over the four instances (func, ps):

::

    slice ports       setup SS   hold SS   setup FF   hold FF
    data                 552.4      97.5      814.5      30.3
    report               462.6      52.5      735.0      34.8
    reset                759.4     157.3      915.2      74.6
    queue_credit         531.0     235.0      759.3     134.4
    release_count        623.3     174.0      835.8      90.6
    message              655.2     101.7      885.6      35.6
    register_bus         306.4      93.2      594.8      46.8
    scan                  none     136.6       none      99.2

Clock arrival at SS: the top's registers 531.0 to 597.6 ps (66.6 ps), the slices' 530.1 to 615.7 ps, from
29.7 ps before to 55.9 ps after the top's mean of 559.8 ps.

Own checks
----------

``make checks`` passes: the slice's 8 chains (4,404 flops) and the top's 40 chains (23,391 flops) shift,
the reset simulation passes, and the floorplan check finds 680 south pins in order and the channels within
12 um.

Hold buffers
------------

At the top: 2,404 from the tree, 101 from the ECO and 231 from the fix round, 2,736 in all against the aim
of under 2,000. In the slice, 1,756 (S7).

A routing experiment
--------------------

Beside the sign-off run, a trim round on the fix round's database put 16 repeaters on the 15 data pins over
280 ps at SS (the four above among them) and routed only the 25 changed nets, keeping every other net's
wires, with the database extracted in a session of its own so that the router's patches stay. This is the
incremental ECO of the closure plan's section 3 once more, on the top. Pin access took 9 minutes at 4
threads; the router's first pass then reported 232 violations at 30%, 383 at 60% after 26 minutes and 590 at
70% after 35 minutes, when it was stopped, as the slice's attempts did (R4), so it is not a stage of the flow.
