T4 top routed to GDS, with a tie cell beside each constant slice input
=====================================================================

The top was taken from its floorplan to GDS at the content of commit 83a40a4, with 8 threads
(``make top-final``), against the slice views of R3.

Cause of the T2 and T3 stall
----------------------------

A diagnostic run of the detailed router on the T3 guides, stopped after four iterations so that it wrote
its report, put every remaining short on one net: the top's single TIELO cell, which fed 784 slice inputs
(bits of ``m0_data`` and ``m1_data`` that the top ties low, 196 on each slice, 114 of them on M4 and 82
on M6). The router ran that net's tree over the slices on M7 and dropped onto the slices' M6 pins from
above, where each via met the slice's M6 supply pins:

::

    violation type: Short
        srcs: net:scan_detached_scan_out_32 net:VSS
        bbox = (155.7900, 128.8960) - (155.8830, 128.9280) on Layer M6
    violation type: Short
        srcs: inst:u_slice1 net:scan_detached_scan_out_32
        bbox = (155.7010, 128.8960) - (155.8830, 128.9280) on Layer M6

The top's floorplan now runs ``repair_tie_fanout`` with a separation of 1 um: 784 TIELO and 9 TIEHI
cells, each within 5 um of its pin and none over a slice (one-off probe of the floorplan database). The
eight scan-output placeholders get no tie, since the chains take those ports after placement.

The top's hold repair at global routing now works to a margin of its own, 5 ps (``TOP_ROUTE_HOLD_MARGIN``);
at 15 ps it took 2 h 20 min in T3.

Figures
-------

::

    after the tree slow: setup WNS 101.1 TNS 0.0, hold WNS -90.8 TNS -45410.3
    after the tree fast: setup WNS 338.8 TNS 0.0, hold WNS -68.6 TNS -39557.7
    after repair slow: setup WNS 105.2 TNS 0.0, hold WNS 17.3 TNS 0.0
    after repair fast: setup WNS 322.7 TNS 0.0, hold WNS 13.3 TNS 0.0
    global route slow: setup WNS 90.8 TNS 0.0, hold WNS 1.5 TNS 0.0
    global route fast: setup WNS 348.4 TNS 0.0, hold WNS -3.8 TNS -18.7
    global route, repaired slow: setup WNS 92.5 TNS 0.0, hold WNS -0.2 TNS -0.2
    global route, repaired fast: setup WNS 333.7 TNS 0.0, hold WNS 1.4 TNS 0.0
    routed slow: setup WNS 104.0 TNS 0.0, hold WNS -10.0 TNS -40.7
    routed fast: setup WNS 318.4 TNS 0.0, hold WNS -3.9 TNS -13.4

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree
     - 9,072 hold buffers on 4,393 endpoints (T3: 8,274); slices' clock pins 217 to 242 ps at SS against a
       register mean of 502 ps
   * - global route
     - 0 overflow, 21.5% of the resources used, 450,161 um; 43 endpoints under the 5 ps margin, 21 hold
       buffers; the whole stage took 7 minutes (T3: 2 h 20 min)
   * - detailed route
     - 14,842, 2,435, 1,716, 40, 4, 4 and 0 violations in 7 iterations, 57 minutes; 392,966 um of wire,
       338,728 vias; 0 antenna violations
   * - final
     - 36,940 cells besides 3,419 taps and end caps, 4 slices and 62,411 fill cells

The routed top missed hold by up to 10.0 ps at SS, on the report merger's registers fed by
``u_slice3/rp_data``; the sign-off run of this layout (S4) agrees to the picosecond. These are the flow's
own figures on its extraction and the SRAMs' typical-only view, so they are estimates.
