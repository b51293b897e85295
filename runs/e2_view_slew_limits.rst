E2 slew limits on the slice's input pins, and the slices' input pin slew of 1.0
==============================================================================

Until this commit the slice's Liberty views, written by ``write_timing_model``, gave its input pins no
slew limit, so neither the top's repair nor its sign-off saw a slow wire into a slice. ``flow/abstract.tcl``
now gives each input pin of each view the limit under which the slice was signed off: the smallest Liberty
limit, at the view's corner, of the slice's pins that the input's net drives. An input that drives nothing
gets the smallest of the others.

Views of 1.0's slice
--------------------

The three views written by this commit's ``flow/abstract.tcl`` from V2's final slice (``6_final/final.odb``)
differ from V2's only in 599 added lines, ``max_transition : 320.00;``, one on each input pin: every input
drives a cell pin with the kit's 320 ps limit, at every corner, and 229 inputs that drive nothing took the
same.

The top's sign-off reads them
-----------------------------

``signoff run signoff/emuwren_csb.toml --only electrical`` on V2's top (its final database, GDS and
gate-level netlist, this commit's configuration) with the slice views above:

::

    PASS  electrical   13 of 13 items passed, 181 s
            pass slew/func/SS: 0 pins over; worst _23013_/A 0.2946 ns (at most 0.32)

The same with a copy of the views whose limits were lowered to 100 ps:

::

    FAIL  electrical   7 of 13 items passed, 166 s
            fail slew/func/SS: 32 pins over; worst u_slice3/scan_in[7] 0.1638 ns (at most 0.1), u_slice0/scan_in[7] 0.1465 ns (at most 0.1)
            fail slew/func/TT: 11 pins over; worst u_slice3/scan_in[7] 0.149 ns (at most 0.1), u_slice0/scan_in[7] 0.1328 ns (at most 0.1)
            fail slew/func/FF: 7 pins over; worst u_slice3/scan_in[7] 0.1421 ns (at most 0.1), u_slice0/scan_in[7] 0.1265 ns (at most 0.1)

So the sign-off command holds the slice's input pins to the limit in its views. The top's flow reads the
same views from its tree on, so its repair sees the limit as well; this has not yet been run.

The slices' input pin slew of 1.0
---------------------------------

``flow/final.tcl`` now reports, at the end of each level's final stage, the worst slew over the data input
pins of each macro (the slices at the top, the SRAMs in a slice), leaving out pins on nets driven by a tie
cell. The same lines, run on V2's final databases and final parasitics with both corners loaded:

::

    macro input pin slew csb_slice: worst 163.8 ps at u_slice3/scan_in[7], 1608 data input pins, 784 tied off
    macro input pin slew fakeram_256x128: worst 83.2 ps at u_data_path.g_shadow\[0\].u_shadow.u_macro/wd_in[88], 552 data input pins, 0 tied off
    macro input pin slew fakeregfile_128x64: worst 78.8 ps at u_state_pipe.u_state_bank1.u_macro/ren_in, 58 data input pins, 230 tied off

The slices' worst input pin on V2's layout is ``u_slice3/scan_in[7]`` at 163.8 ps (limit 320 ps; S11 read
159.3 ps on ``u_slice3/cfg_wdata[23]``). The SRAMs' worst input pins are at 83.2 and 78.8 ps against their
views' 227 ps.
