R4 slice rebuilt from synthesis with balanced trees and a corrected ECO
=====================================================================

The slice was rebuilt from synthesis to GDS and views at commit 17fa15e with 8 threads (``make slice-final``,
then ``make slice-views``), on a new machine with an empty build folder. Every stage stamp of the build
equals the one that the commit's files give. The flow is T5's, with the slice assertion guard in the RTL,
and two changes to the ECO stage.

Cause of the S6 failures
------------------------

S6 failed routing, drc and lvs on the slice that the same flow had built the session before. The ECO stage
(``flow/eco.py``) wrote its output database after its last ``extract_parasitics``, which drops the router's
patches from the wires, so the database and the GDS streamed from it lost them. The final stage had always
written its database before extracting; the ECO written in Python had not. The stage now writes its
database before every extraction and renames the last one to its output at the end. S7 on this build
passes routing, drc and lvs.

The ECO runs one round now. On the T5 build the second round took the fast corner's hold from +3.2 to
+3.8 ps, for another hour of detailed routing.

Figures
-------

These are the flow's own figures on its extraction and the SRAMs' typical-only view, so they are
estimates. S7 has the sign-off figures of the same database.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 17,435 cells and 6 SRAMs (T5 build: the same)
   * - placement
     - 23,594 cells, 58% of the core with the SRAMs
   * - tree
     - 22 delay buffers from the tree builder, 107 from the balancing step, 1,614 hold buffers; after
       repair setup +95.2 ps at SS, hold +19.6 ps at SS and +4.9 ps at FF
   * - global route
     - 0 overflow, 18.8% of the resources, 234,958 um; 41 hold buffers; setup +70.4 ps at SS
   * - detailed route
     - 7,324, 1,008, 666, 56, 2, 1, 1 and 0 violations, 68 minutes (44 on the T5 build; a CI run shared
       the machine for the first 15 minutes)
   * - ECO
     - 14 endpoints under the 5 ps margin, 14 buffers, 27 nets changed; every signal net rerouted in its
       guides, 7,390 to 0 violations in 9 iterations
   * - final
     - 26,189 cells besides 4,519 taps, 6 SRAMs and 36,620 fill cells; 60% of the core
   * - clock arrival at SS, from the pin
     - 263.3 to 322.4 ps over all 4,412 register and SRAM clock pins, mean 287.3 ps, spread 59.1 ps; SRAM
       clock pins 276.0 to 296.1 ps (``scripts/clock_spread.tcl`` on the final database and SPEF)
   * - hold buffers
     - 1,742 cells named as hold buffers in the final database, where the tree stage reported 1,614 and
       global route 41 (the 87 more are not traced), and 14 from the ECO (aim: under 1,000)

::

    round targets buffers changed_nets | before: setup_slow hold_slow setup_fast hold_fast | after: ...
    1 14 14 27 | 70.7 1.9 283.8 1.0 | 73.7 4.3 281.9 3.2

    routed slow: setup WNS 73.7 TNS 0.0, hold WNS 4.3 TNS 0.0
    routed fast: setup WNS 281.9 TNS 0.0, hold WNS 3.2 TNS 0.0

Three endpoints stay under the ECO's 5 ps margin (3.2 ps at FF on a formatter entry's scan input, 4.3 ps
at SS on ``u_data_path.d0_tag[21]``, 4.7 ps at FF on a data path scan input). The margin covers the 4 to
6 ps by which a block's hold reads worse in flat timing, so flat timing is the check for these.

The hold buffer aim is missed. The port budgets give every input a minimum delay of 0 from the mean
register arrival, and the SRAM timing view asks 50 ps of hold at every corner, and those two classes need
most of the buffers (T5).

LEF from the placed slice
-------------------------

The slice's LEF is now written from the placed database, with obstructions over the whole outline on
every routing layer up to M6. Written again from the final database by the same script, it is byte-equal
(SHA-256 78cd5acf...). The top was therefore floorplanned and placed while the slice was routed, against
that LEF and the placed slice's slow Liberty view.

Incremental ECO, fourth attempt
-------------------------------

Section 3 of the plan for closure asks for an ECO that keeps the wires of untouched nets. A fourth attempt
ran beside the stage above on the same routed database, with ``ECO_REROUTE=changed``: extraction in a
session of its own on the written database, so that the kept wires keep their patches, and the changed
nets' wires destroyed after the incremental global route. The router's first pass left 533 violations
(the three attempts before left 370,158 to 818,313 part-way through it), and its second pass still had
507 at 90% after 14 minutes, so it was stopped. The stage stays at rerouting every signal net.

.. figure:: csb_slice_routed.png
   :width: 300

   csb_slice routed after the ECO (R4).
