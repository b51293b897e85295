R2 slice routed after RTL freeze
================================

The frozen slice (F1) was taken from synthesis to GDS at commit 959ecfa, with 8 threads
(``make slice-final slice-views``). Four changes since R1 went into it: the pending table's age counts in
their own registers, the scan stitcher's renamed tie nets, one clock buffer for each SRAM, and the data
SRAM row moved 4 um west.

The first attempt, with the row where R1 had it, overflowed 5,209 times in global routing after hold
repair, all of it in the 8 um column east of the data row (x 90 to 115 um, y 0 to 30 um), where the data
beat's 288 inputs and their hold buffers enter. With the row moved, both global routes ended with no
overflow, and detailed routing reached zero violations (8,648 after the first iteration, then 1,554,
1,065, 46, 47, 33 and 0). The antenna check found none.

::

    after the tree slow: setup WNS 98.0 TNS 0.0, hold WNS -63.0 TNS -16967.6
    after the tree fast: setup WNS 295.1 TNS 0.0, hold WNS -46.2 TNS -19651.9
    after repair slow: setup WNS 84.4 TNS 0.0, hold WNS 13.5 TNS 0.0
    after repair fast: setup WNS 295.5 TNS 0.0, hold WNS 12.4 TNS 0.0
    global route, repaired slow: setup WNS 59.8 TNS 0.0, hold WNS 17.5 TNS 0.0
    global route, repaired fast: setup WNS 288.1 TNS 0.0, hold WNS 0.3 TNS 0.0
    routed slow: setup WNS 73.8 TNS 0.0, hold WNS 10.6 TNS 0.0
    routed fast: setup WNS 292.4 TNS 0.0, hold WNS -1.2 TNS -1.5

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 17,490
   * - cells after routing (taps, fill and SRAMs aside)
     - 29,851, of them 5,109 hold buffers from the tree stage and 190 from global routing
   * - cell area, core, die
     - 10,554 um2 with the SRAMs (61%); core 114.912 x 149.580 um; die 115.344 x 150.660 um
   * - signal wire length after global routing
     - 258,202 um
   * - SRAM clock pins against the register mean at SS
     - 30 to 56 ps later (own buffer beside each SRAM)

The tree spreads the registers' clock arrival from 278 to 361 ps at SS, by module. The hold repair
buffers go mostly to the data SRAMs' inputs (330 endpoints before repair), the data beat inputs (257)
and scan inputs.

These are the flow's own figures, on the flow's extraction and the SRAMs' typical-only view, so they
are estimates; S2 has the sign-off figures of the same database.

The routed slice's scan chains shift through every flop (``make check-scan-slice
CHECK_SLICE_DB=build/csb_slice/6_final/final.odb``: 8 chains, 4,404 flops, PASS). The same check stops on
the routed database of R1 with ``shorted net scan_out[0]``, which is the stitching fault that S1 found.

A hold ECO stage on this database was tried and taken out again: repair added 12 buffers on 24 nets,
and detailed routing then crashed twice (a segmentation fault after a broken connection on
``cfg_wdata[3]``). The 1.2 ps miss stays open.

.. figure:: csb_slice_routed.png
   :width: 300

   csb_slice routed (R2).
