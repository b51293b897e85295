F1 RTL freeze
=============

The RTL is frozen at commit 286fb89. The last change before freeze moved each pending entry's age count
into its entry's own register (``stored_remaining``), because synthesis had packed the age array into
three 64-bit registers whose names no longer matched the RTL (sign-off ``rtl`` check of S1).

From here on an RTL change needs a reason from a report, a review or a failing test, written in its
commit message.

Outline
-------

The slice outline follows from 52% utilization of the frozen netlist, taken after scan flop swap and
synthesis buffer removal at the floorplan stage (``flow/floorplan_slice.tcl``, floorplan log of the run
at commit 8e16210):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at the floorplan
     - 2,770.2 um2 (17,490 cells at synthesis)
   * - SRAMs (4 x ``fakeram_256x128``, 2 x ``fakeregfile_128x64``)
     - 6,179.7 um2
   * - core at exactly 52% and the chosen aspect
     - 115.128 x 149.580 um
   * - frozen core (``SLICE_CORE``)
     - 114.912 x 149.580 um, 17,188.5 um2, 52.1% utilization
   * - slice die, with one row pair and one site of margin
     - 115.344 x 150.660 um

The frozen core is one site narrower than the exact 52% figure, so that the slice keeps the outline that
the top was floorplanned with; the floorplan stage stops if a later netlist fills it more than one point
away from 52%.

The top outline follows from two slices side by side, mirrored about a 40 um spine, two slices high with
a 12 um channel between the pairs, and a 14.4 um strip along the south edge for the trace port's pins:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 271.134 x 328.320 um, 1:1.21 width to height
   * - die area
     - 89,018 um2 (0.089 mm2)
   * - slice places
     - ``u_slice0`` R0 and ``u_slice1`` MY on the south pair, ``u_slice2`` R0 and ``u_slice3`` MY on the
       north pair
   * - plain channel between the pairs
     - 11.964 um
