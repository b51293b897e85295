S11 fix round with slice pin chains, and sign-off of both levels under the release bars
=======================================================================================

The top's fix round (``flow/eco_fix.py``, stage ``5_5_fix.odb``) ran again from the ECO's database of T6,
with the change of fe7916b, through ``make top-final``, with 8 threads, at fe7916b. On that layout, at
13f5034 for the records: ``signoff run signoff/emuwren_csb.toml -j 12 --record``, then
``signoff run signoff/emuwren_csb.toml --release -j 14 --out build/signoff-rel/emuwren_csb``;
``make flat-timing``, ``make check-credit-loops`` and ``make checks CHECK_SLICE_DB=build/csb_slice/6_final/final.odb
CHECK_TOP_DB=build/emuwren_csb/6_final/final.odb`` at fe7916b. The slice is that of R4 and S7, unchanged;
``signoff run signoff/csb_slice.toml --release -j 6 --out build/signoff-rel/csb_slice`` ran on it at
e93717f, whose slice inputs are those of 13f5034.

The fix round
-------------

S10 left four slice cells over the slew limit in flat timing, behind ``cfg_wdata[5]`` and ``cfg_wdata[6]``
of the north slices. A probe of the ECO's database (with the round's own extraction) against S10's final
one, over all 2,396 slice input pins, showed why the round's 300 ps target did not hold: no cell changed on
those nets, yet the reroute took ``cfg_wdata[6]`` of ``u_slice3`` from 172.9 to 316.3 ps and ``cfg_wdata[5]``
from 293.3 to 315.6 ps; ``cfg_write`` rose by 71.5 ps and ``cfg_wdata[26]`` by 58.7 ps. These are register
bus nets from one BUFx6f near the spine's centre to three or four slices, 140 to 200 um away. A slew read
before the reroute is that of the old route, and bounds nothing after it. The scan input chains, with a
repeater every 100 um, stayed under 220 ps through the same reroute.

So the round now chains every slice data pin more than one repeater spacing (100 um) from its driver,
whatever its slew, beside the pins over 300 ps as before. On the ECO's database that took 112 slice pins:
64 ``cfg_wdata``, 32 ``scan_in``, 12 ``cfg_addr``, 2 ``cfg_write`` and 2 ``rst_n``, the 26 that S10 ended
over 250 ps among them. With three top cells over 300 ps, 115 nets got 190 BUFx4 repeaters; one BUFx4 went
at the clock pin of ``rp_credit[1]``, and 231 BUFx2 hold buffers at 255 endpoints under the margins, 422
cells and 728 changed nets in all (S10: 334 and 599).

::

    routed, before the fix slow: setup WNS 114.6, hold WNS -3.4 ps
    routed, before the fix fast: setup WNS 327.6, hold WNS -2.3 ps
    after the fix slow: setup WNS 118.7, hold WNS 6.9 ps
    after the fix fast: setup WNS 326.5, hold WNS 5.1 ps

The router took 1 h 45 min (13,346, 1,644, 1,083, 24, 9, 8, 8 and 0 violations; 378,615 um, 295,289 vias).
After it no data pin was over 300 ps, and 31 endpoints were under the round's own hold margins, the worst
+5.1 ps at FF.

Sign-off
--------

::

    --record:   SIGNOFF PASS emuwren_csb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    --release:  SIGNOFF PASS emuwren_csb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    --release:  SIGNOFF PASS csb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command refuses ``--record`` together with ``--release`` (a release compares its figures with
the record), so the top ran twice on the same layout: with ``--record`` (34 min 52 s at 12 jobs), and, once
the record was committed in 13f5034, with ``--release`` (27 min 23 s at 14 jobs), where the record check
passed on all 17 figures and every figure in its report equalled the first run's but the RTL simulation's
run time. The slice's release run took 26 min 18 s at 6 jobs, beside the fix round; its 14 recorded figures equal S7's.
The pending list was empty for these runs. A third run of the top with ``--release`` on the same layout, at
13f5034 with one row of the project's own in the pending list (key ``closure:...``, which names no design),
passed as well (29 checks; ``lock`` not applicable in that copy of the project, which had no lock beside it),
so the project's own rows do not hold the release bars open; the incremental ECO and the two missed closure
aims then went into the list as such rows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - S11
     - S10
   * - setup, func, SS / TT / FF
     - +118.7 / +252.3 / +313.7 ps
     - +117.4 / +254.6 / +313.9 ps
   * - hold, func, SS / TT / FF
     - +6.9 / +8.4 / +5.1 ps
     - +7.1 / +8.6 / +3.4 ps
   * - setup, shift, SS
     - +5.219 ns
     - +5.227 ns
   * - data slew, clock slew at TT
     - met; 36.4 ps
     - met; 36.9 ps
   * - clock insertion, skew at the registers (sign-off's figures)
     - 558.8 ps, 64.7 ps
     - 558.0 ps, 64.6 ps
   * - port skew
     - 25.2 ps (limit 58.8)
     - 25.0 ps
   * - IR drop, worst rail
     - 1.24% (8.68 mV)
     - 1.24% (8.68 mV)
   * - power on the workload at TT (estimate: SRAM power is the stated figure)
     - 226.59 mW
     - 226.58 mW
   * - placed cells, cell area
     - 30,910, 4,769.5 um2
     - 30,822, 4,760.5 um2
   * - wire, vias
     - 378,616 um, 295,289
     - 376,187 um, 294,503
   * - DRC, LVS, router violations
     - 0 markers judged, clean, 0
     - 0, clean, 0
   * - gate-level simulation, bench, coverage, mutants
     - 24 of 24, 16 of 16, 99.7% of lines and 98.8% of branches, 30 of 30 and 18 of 20 (control 90%)
     - the same

Worst paths
-----------

Setup at SS, from sign-off's report: ``u_core_regs.data_discard_count[2]`` to ``data_discard_count[31]``
(+118.7 ps), the carry of a 32-bit event counter; ``u_report_merger.rpt_valid`` to ``record_count[31]``
(+143.8 ps), the carry of the merger's 32-bit record counter; and ``rpt_data[81]`` to its port (+151.6 ps),
which the 590 ps output budget limits.

Hold at FF: ``u_slice3/rp_data[113]`` to ``record[113]`` of the merger's entry 0 for slice 3 (+5.1 ps),
``u_slice2/rp_data[122]`` to ``record[122]`` of entry 3 for slice 2 (+5.6 ps), both on the slice's view,
whose hold at its outputs counts from the mean register arrival with a minimum delay of 0, and a scan hop
from ``u_data_ingress.g_pair[1].data[221]`` to ``u_report_merger.rp_credit[1]`` (+5.8 ps). The fix round's 8 ps
margin at FF sets these figures; the reroute after it moves untouched endpoints by a few ps.

Flat timing
-----------

::

    report        setup WNS   setup TNS   hold WNS    hold TNS  (ps)
    func_SS            73.7         0.0       13.0         0.0
    func_TT           260.4         0.0        8.2         0.0
    func_FF           321.3         0.0        2.8         0.0
    shift_SS         5184.7         0.0       13.0         0.0
    shift_TT         5309.7         0.0        8.2         0.0
    shift_FF         5384.9         0.0        2.8         0.0

    report         slew  on tie nets  capacitance  (pins over the Liberty limits)
    func_SS           0           33            0
    func_TT           0           33            0
    func_FF           0           33            0
    shift_SS          0           33            0
    shift_TT          0           33            0
    shift_FF          0           33            0

    PASS flat timing: 6 reports, 0 failures

Setup, hold, slew and capacitance are met in every mode and corner. The slices' worst input pin at SS is
now ``u_slice3/cfg_wdata[23]`` at 159.3 ps, against 316.3 ps in S10 (the probe above, on the final database
with its extraction). The 33 pins on tie nets are the top's loads of each slice's ``pt_release[1]``, which
the slice ties low, counted apart as before.

The worst setup path is the slice's own, ``u_state_pipe.i_message[22]`` to ``record[24]`` (+73.7 ps, each
instance). The worst hold path is inside ``u_slice2`` at FF, ``u_regs.init_address[2]`` to
``u_state_pipe.x_message[21]`` (+2.8 ps), against +3.2 ps in the slice's own sign-off; at SS it is at the top,
between two report merger entries (+13.0 ps).

Worst slack across each group of slice ports, over the four instances (func, ps):

::

    slice ports       setup SS   hold SS   setup FF   hold FF
    data                 553.3      98.3      816.2      30.1
    report               458.1      52.9      729.4      35.2
    reset                751.7     164.9      925.1      80.3
    queue_credit         531.6     228.7      759.7     129.6
    release_count        628.8     174.6      835.0      91.2
    message              654.1     104.4      885.2      38.6
    register_bus         301.9      92.7      595.1      46.5
    scan                  none     228.5       none     140.2

Clock arrival at SS: the top's registers 531.6 to 598.2 ps (66.6 ps), the slices' 530.6 to 610.5 ps, from
29.9 ps before to 50.0 ps after the top's mean of 560.5 ps.

Own checks
----------

``make checks`` passes: the slice's 8 chains (4,404 flops) and the top's 40 chains (23,391 flops) shift at
100 MHz, the four-state reset simulation passes (``tr_ready`` rises 129 core cycles after both resets), and
the floorplan check finds 680 south pins in the order file's order and the plain channels at 11.964 um.
``make check-credit-loops`` passes: at most 5 cycles at full rate, and every loop over four cycles has a
cause from the bench.

Hold buffers
------------

At the top: 2,404 from the tree, 101 from the ECO and 231 from the fix round, 2,736 in all against the aim
of under 2,000. In the slice, 1,756 (S7). The 190 repeaters are counted apart.
