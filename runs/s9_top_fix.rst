S9 fix round after the top's ECO, and its sign-off run
=====================================================

The top of S8 went through the fix round (``flow/eco_fix.py``, stage ``5_5_fix.odb``) and ``make
top-final`` at the content of d82388d, with 8 threads. Then, on that layout, at 7ae8183:
``signoff run signoff/emuwren_csb.toml -j 14 --record``, ``make flat-timing`` and ``make checks
CHECK_SLICE_DB=build/csb_slice/6_final/final.odb CHECK_TOP_DB=build/emuwren_csb/6_final/final.odb``.

The fix round
-------------

It read the ECO's database, extracted it, and put in 295 buffers before one reroute of every signal net:

- 39 BUFx4 halfway along nets with a data pin over 300 ps of slew at SS. 38 of those pins were slice input
  pins (``scan_in`` of all four slices, up to 1,141 ps, and ``cfg_wdata`` of the north slices), whose
  slew the sign-off command does not judge, and one was ``output5965/A`` of S8;
- one BUFx4 next to the clock pin of ``u_report_merger.rp_credit[1]`` (66.3 ps at SS). The slices' own
  clock pins were left out;
- 255 BUFx2 before endpoints under 12 ps at SS or 8 ps at FF (209), or under 21 ps at FF on paths from
  input ports (46).

::

    routed, before the fix slow: setup WNS 114.6, hold WNS -3.4 ps
    routed, before the fix fast: setup WNS 327.6, hold WNS -2.3 ps
    after the fix slow: setup WNS 115.8, hold WNS -2.0 ps
    after the fix fast: setup WNS 327.9, hold WNS 0.9 ps

The router took 1 h 41 min (12,849, 1,578, 967, 30, 9 and 0 violations; 377,422 um, 295,705 vias).

Sign-off
--------

::

    SIGNOFF FAIL emuwren_csb (not signed off): 26 passed; failed: clocks; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

clocks failed only on its pending row, under which nothing failed any more: the worst register clock slew
at TT is now 37.4 ps. The row is removed, which leaves the run at SIGNOFF OPEN: slack and electrical fail
on their pending rows, with the figures below. Setup is +115.8 ps at SS, +254.9 ps at TT and +314.0 ps
at FF; shift setup +5.184 ns at SS. DRC (0 markers judged, 32 minutes at 14 jobs), LVS, routing, gate-level
simulation (24 of 24), power (226.58 mW at TT on the workload, an estimate on the stated SRAM power) and the
rest pass. 30,783 placed cells, 4,755.9 um2, 377,422 um of wire, 295,705 vias.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - item
     - S9
     - S8
   * - clock slew at TT
     - passes; the pending row is removed
     - 61.5 ps at ``rp_credit[1]`` (limit 60)
   * - data slew
     - **15 pins over 320 ps**, all inputs of the new slew buffers (worst ``eco_slew_4/A``, 755 ps at FF);
       ``output5965/A`` passes
     - 1 pin, 326.5 ps
   * - hold
     - **-2.0 ps at SS** on ``u_slice3/rp_data[113]`` to ``g_slice[3].g_entry[3].record[113]``; TT and FF
       pass, the port path included
     - -3.4 ps SS, -1.3 ps TT, -2.3 ps FF
   * - IR drop
     - 1.24% (8.68 mV) on VSS at ``u_slice3``'s centre, as in S8
     - 1.24%

Two causes, both in the fix round itself:

- A buffer halfway along a long net moves its slew to the buffer's input, and a library cell's input has
  the 320 ps limit where a slice pin has none. The slice pins' slews came from weak drivers at the west
  edge over 100 to 200 um; halving the wire behind the same driver did not bring them under 320 ps. The
  round now leaves block pins out of its slew targets, as it did for clock pins.
- ``record[113]`` of entry 3 was more than 12 ps above the margin before the round. Its net,
  ``u_slice3/rp_data[113]``, feeds the same bit of the four entries, and the round buffered entry 0's
  load (7.8 ps). That took the load off the net: in S8's database the net had 15.6 fF and 27.7 ps of wire
  delay to entry 3, in S9's 9.5 fF and 13.1 ps, so entry 3's data came 14.6 ps earlier. The same
  mechanism explains S8's ``record[114]``, whose siblings the ECO buffered. The round now puts the loads
  of a net that are within 20 ps of the margin behind the same buffer.

That version of the round is in the flow and has not been run.

Flat timing
-----------

::

    report        setup WNS   setup TNS   hold WNS    hold TNS  (ps)
    func_SS            73.7         0.0       14.6         0.0
    func_TT           260.5         0.0        8.6         0.0
    func_FF           322.1         0.0        3.0         0.0
    shift_SS         5105.9         0.0       14.6         0.0
    shift_TT         5225.3         0.0        8.6         0.0
    shift_FF         5301.8         0.0        3.0         0.0
    PASS flat timing: 6 reports, 0 failures

Worst slack across each group of slice ports, over the four instances (func):

::

    report       slice ports       setup     hold  (ps)
    func_SS      data              553.7     96.8
    func_SS      report            457.0     42.2
    func_SS      reset             759.6    165.8
    func_SS      queue_credit      529.2    231.5
    func_SS      release_count     625.7    173.7
    func_SS      message           658.4    104.0
    func_SS      register_bus      307.4     92.4
    func_SS      scan               none    153.9
    func_FF      data              816.5     29.8
    func_FF      report            730.2     33.0
    func_FF      reset             915.3     81.3
    func_FF      queue_credit      757.8    132.0
    func_FF      release_count     826.2     90.5
    func_FF      message           887.7     38.7
    func_FF      register_bus      599.4     47.3
    func_FF      scan               none    109.0

Scan ports have no setup check in func; in shift their worst setup is +5,105.9 ps at SS.

Clock arrival at SS: the top's registers 533.0 to 600.7 ps (67.6 ps), the slices' 532.9 to 609.8 ps, from
28.9 ps before to 48.0 ps after the top's mean of 561.8 ps. In S8 the top's registers spread over 65.7 ps;
from the flow's extraction of S8, 90% of them lay within 48.7 ps (538.5 to 587.2 ps), with the report
merger's log entries 4 and 5 at the late end (595.6 ps) and ``u_core_regs.state`` at the early end.

Own checks
----------

``make checks`` passes: the slice's 8 chains (4,404 flops) and the top's 40 chains (23,391 flops) shift,
the reset simulation passes (27 control outputs), and the floorplan check finds 680 south pins in order.

Hold buffers
------------

At the top: 2,404 from the tree, 101 from the ECO and 255 from the fix round, 2,760 in all against the aim
of under 2,000.
