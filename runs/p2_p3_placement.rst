P2 and P3 placement of both levels
==================================

Both levels were placed at commit 3beec4c with ``make slice-place`` and ``make top-place`` (8 threads;
the slice takes about 1.5 minutes from synthesis, the top about 1 minute after the slice's views). Clocks
are ideal and parasitics are estimated from placement. The slice's SRAMs have only a typical view with a
10% derate, and the top reads the slice through a Liberty view written from its placed database, so every
figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - csb_slice (P2)
     - emuwren_csb (P3)
   * - cells at synthesis
     - 17,143 (4,404 flops, 73 clock gates)
     - 18,085 of the top's own logic
   * - cells after placement, taps aside
     - 23,502 (4,519 taps)
     - 26,043 (3,419 taps)
   * - scan chains
     - 8 of 550 to 551 flops
     - 8 of the top's own 5,775 flops
   * - core
     - 114.91 x 149.58 um
     - 271.13 x 328.32 um die
   * - utilization
     - 51.9% at the floorplan, 58% placed
     - 83% with the four slices
   * - setup WNS, TNS
     - +183.2 ps, 0
     - +148.7 ps, 0
   * - hold WNS (ideal clocks)
     - +11.2 ps
     - +11.2 ps
   * - SLVT share
     - 0%
     - 0%

The slice's worst paths are the scan output of chain 0 (+183 ps) and the decode of the data tag's index
into the 512 known bits (+198 ps). Inputs registered at the pins keep 300 ps or more of the 435 ps that the
slice owns. At the top the worst paths are static scan inputs in func mode routed about 330 um to the north
slices (+157 ps), the report merger's record counter (+201 ps) and ``rpt_data[124]`` (+218 ps).

.. figure:: emuwren_csb_place.png
   :width: 400

   emuwren_csb placed: four slices, the spine, and the south strip with the trace port pins.

.. figure:: csb_slice_place.png
   :width: 300

   csb_slice placed: the four data SRAMs along the south edge, the two state SRAMs above them near the
   east pins.

What was not checked. The placed slice was tried in global routing by hand and showed about 140 gcells
overflowing by one horizontal track over the data SRAM row, after which ``global_route`` stopped with an
internal error; no routing stage is in the flow yet. Clock trees, parasitic extraction, the fast corner
and the shift mode's timing were not run at placement. The slice outline is smaller than the plan's trial
122 x 159 um because synthesis gives 17,143 cells, not 24,000.
