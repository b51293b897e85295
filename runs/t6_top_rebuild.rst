T6 top rebuilt on the rebuilt slice
===================================

The top was rebuilt from synthesis at commit 17fa15e with 8 threads (``make top-place``, then
``make top-final``), with the global route stage again at 23c7652. Its floorplan and placement ran against
the slice's LEF and the placed slice's slow view while the slice was routed (R4). From the tree on it read
the routed slice's views (S7's layout), and its tree was balanced against the slice's mean register
arrival of 287.3 ps from the slice's clock pin at SS.

The floorplan has the denser M8 and M9 mesh (10.8 um pitch, 1ace985) for the IR drop that S5 missed.

Tree
----

::

    clock balance pass 1: clk_core, 5699 pins from 483.6 to 571.1 ps, target 562.2 ps
    clock balance pass 4: clk_core, 5699 pins from 550.0 to 607.5 ps, target 562.2 ps
    clock balance: 150 buffers
    macro clock u_slice0/clk_core slow: 273.5 ps, register mean 570.8 ps
    macro clock u_slice3/clk_core slow: 275.7 ps, register mean 570.8 ps
    [INFO RSZ-0032] Inserted 2404 hold buffers.
    after repair slow: setup WNS 123.6 TNS 0.0, hold WNS 17.8 TNS 0.0
    after repair fast: setup WNS 329.4 TNS 0.0, hold WNS 6.3 TNS 0.0

The slices' clock pins are reached 273.5 to 285.0 ps after the top's clock pin at SS; with the slice's own
287.3 ps their registers sit at about 561 to 572 ps, against the top's register mean of 570.8 ps. In T4
the slices' clock pins were reached 217 to 242 ps after the pin, against a register mean of 502 ps.

The tree stage added 2,404 hold buffers (T4: 9,072), against the aim of under 2,000.

Global route
------------

Global routing needed 19 extra iterations to clear its overflow (0 at the end, 20.9% of the resources,
426,672 um). Its hold repair at the 5 ps margin rerouted globally after every buffer and had not ended
after 35 minutes, on a fast-corner WNS of -6.6 ps (TNS -43.9 ps); it was stopped, and the stage now repairs
only misses beyond -10 ps (none), leaving the rest to the ECO on the routed database.

::

    global route slow: setup WNS 100.7 TNS 0.0, hold WNS 5.0 TNS 0.0
    global route fast: setup WNS 340.1 TNS 0.0, hold WNS -6.6 TNS -43.9

Detailed route
--------------

The router reached 12,597, 1,584, 1,108 and 28 violations in its first four iterations (T4: 14,842, 2,435,
1,716 and 40) and 0 at the end, in 1 h 20 min with 8 threads, with 375,247 um of wire and 291,826 vias and
no antenna violation. A first run of the ECO was stopped before it ended; the second ran at the content
of 313e28f. The ECO, the top's sign-off run, flat timing and the own checks on this layout are in
S8.
