R1 slice routed
===============

The slice was taken from its clock tree (T1) through global routing, repair, detailed routing and the
final stage at commit 5721adb, with 8 threads. Global routing ended with no overflow, and detailed routing
reached zero violations after its iterations (9,928 after the first, 2,537 after the third, then 357,
206, 51 and 0). The antenna check found no violation. The GDS was streamed from the final database.

::

    global route slow: setup WNS 74.0 TNS 0.0, hold WNS 11.5 TNS 0.0
    global route fast: setup WNS 264.8 TNS 0.0, hold WNS -2.4 TNS -6.4
    routed slow: setup WNS 31.5 TNS 0.0, hold WNS 16.9 TNS 0.0
    routed fast: setup WNS 240.0 TNS 0.0, hold WNS 7.5 TNS 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - placement (P2)
     - clock tree (T1)
     - routed (R1)
   * - setup WNS at SS (ps)
     - +183.2
     - +101.3
     - +31.5
   * - hold WNS at SS, FF (ps)
     - +11.2 (ideal clocks)
     - +12.6, +2.6
     - +16.9, +7.5
   * - cells
     - 23,502
     - not recorded
     - 29,070

These figures come from the flow's own timing with the flow's extraction and the SRAMs' typical-only view,
so they are estimates. The sign-off command has not been run on this database, and the top was not routed.
The state SRAMs' clock pins arrive 30 to 45 ps after the register mean (for example ``rclk`` of
``u_state_bank0`` at 326.6 ps against 282.5 ps at SS).

.. figure:: csb_slice_routed.png
   :width: 300

   csb_slice routed.
