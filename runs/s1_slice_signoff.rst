S1 first sign-off run of the slice
==================================

``signoff run signoff/csb_slice.toml`` ran on the routed slice of R1 (commit 5721adb) in about ten
minutes and ended with SIGNOFF FAIL. DRC, LVS, routing, placement, the power grid, IR drop, setup and hold
in every mode and corner (setup +31.5 ps, hold +7.5 ps), power (54.4 mW), electrical, crossings, bench,
gate-level simulation and mutants passed. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - what was seen
     - cause
   * - clocks
     - clock-pin slew 69.6 ps at TT against 60 ps, on 2 of 4,404 pins (``u_pending_table.due[23]``)
     - the tree sets no clock transition limit before its clock net repair
   * - equiv, rtl, structure
     - ``pt_release[1]`` and ``wdata_in[13..63]`` of both state SRAMs carry scan data
     - after ``remove_buffers`` in the floorplan stage, the constant behind ``pt_release[1]``,
       ``scan_out[0]`` and the unused SRAM write data bits is one net, and the scan stitcher then drives
       ``scan_out[0]``, and so that whole net, from chain 0
   * - rtl
     - 26 next states of ``u_pending_table.remaining`` differ from the RTL
     - not yet diagnosed; they differ already in synthesis
   * - structure
     - 229 unread inputs (from ``cfg_wdata[10]`` on) are not listed under ``[[allow]]``
     - the slice reads only the message and configuration bits that it uses
   * - record
     - ``runs/signoff.csv`` has no row for the slice
     - no run was recorded

The scan stitching fault is a real netlist fault: the placed and routed slice does not do what its RTL
does while scan chain 0 moves. The fix is to give every output port its own net after buffer removal, or
to take ``scan_out`` onto a fresh net when a chain is stitched, and then to run the slice again from the
floorplan. The top was not taken past placement, so no top sign-off run exists.
