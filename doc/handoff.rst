Emuwren-CSB hand-off
====================

Emuwren-CSB reaches chip integration as two hardened levels in ASAP7. The slice ``csb_slice`` is built
once and placed four times inside the top level ``emuwren_csb``, a block of 271.134 x 328.320 um whose
trace and report ports leave on the south edge and whose register port, clocks, resets and scan enter on the
west edge. The hand-off holds the GDS of both levels, the slice's views for integration, the constraints of
both levels by mode with the slice budgets, the south-edge pin order, and the flat timing reports across
both levels. Ports, registers and resets are specified in the interface specification (Emuwren-CSB
interface), and the structure, floorplan and budgets in the specification (Emuwren-CSB specification).

Every file below is rebuilt from a checkout by the make target given. The files that are handed over come from
run D1 (``runs/``), the RTL of 2a2c870 built with the flow of release 1.1: ``make -j4 top-final slice-final
slice-views netlists flat-timing`` in a clean clone with an empty build folder, 3 h 04 min 42 s from synthesis
to flat timing. Both levels were then signed off on that build, first by ``signoff run --record`` at each
level, whose figures make up the record committed at 1d7a7d0, and then by ``make -j4 signoff`` in a clean
clone of 1d7a7d0 with the build folder linked, which found every flow stage up to date. In that run both
levels pass the sign-off command (SIGNOFF PASS, the slice ``csb_slice`` with 29 checks and the top
``emuwren_csb`` with 30, the comparison with D1's record among them), flat timing is met in every mode and
corner, and the credit loop check and the project's own checks pass. Open items stand in the README's list of
open items and in ``signoff/pending``, whose three rows are the project's own (the incremental ECO and two
closure aims), which the sign-off command does not judge.

D1 is built and signed off, but it is not a release: no ``make release`` was run on it, and neither
sign-off ran under ``--release``. Release 1.0 stays the last release, and its files are rebuilt from
db01c0a as the release notes say (Emuwren-CSB release notes, Release 1.0). The flow that built D1 is
that of 1.1, which was built as V3 and never released. It gives the slice views' input pins a slew limit
and reports the macros' input pin slew in each final stage, and its slice ECO keeps its wires when its held
routes end clean. In D1 they did not, so the slice's ECO routed every net again.

The flow fixes every stage's thread count (14, with 8 for the slice's ECO and 7 for the top's tree and
routing, which run beside it); the top's tree and routing read the views of the routed slice before its
ECO (``build/csb_slice/5_route/views/``), and only the fix round and later stages read the final views; the
top runs no hold ECO of its own, its one fix round taking those hold misses with two buffers in series
where one would not do. The slice's outline and pins are fixed at the floorplan, so its LEF is byte-equal
to that of release 1.0.

Slice views
-----------

Each table names the run and commit that made each file. The SHA-256 of every file are listed after the
top's table; they are those of D1's build.

.. list-table:: Slice files
   :header-rows: 1
   :widths: 28 42 14 16

   * - file
     - content
     - made by
     - run, commit
   * - ``build/csb_slice/6_final/final.gds``
     - layout of the routed slice with the kit's cells, in which the six SRAMs stand as empty cells because
       the kit has no layout for them
     - ``make slice-final``
     - D1, RTL of 2a2c870, signed off at 1d7a7d0
   * - ``build/csb_slice/views/csb_slice.lef``
     - abstract of 115.344 x 150.660 um with 773 signal pins on the east edge on M4 and M6, supply pins on
       M6 and obstructions over the whole outline on M1 to M6. It is written from the placed slice, whose
       outline and pins are fixed at the floorplan.
     - ``make slice-views``
     - D1, RTL of 2a2c870
   * - ``build/csb_slice/views/csb_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the routed slice with its extracted parasitics and the functional constraints, one
       corner a file, written without a driver on ``clk_core`` and with a slew limit of 320 ps on every
       input pin
     - ``make slice-views``
     - D1, RTL of 2a2c870
   * - ``build/csb_slice/views/csb_slice_clock.txt``
     - mean clock arrival at the slice's registers and SRAMs (in the present flow the top's tree balances
       against the same file of the slice before its ECO, in ``build/csb_slice/5_route/views/``)
     - ``make slice-views``
     - D1, RTL of 2a2c870
   * - ``build/flat/csb_slice.v``
     - gate-level netlist of the routed slice
     - ``make netlists``
     - D1, RTL of 2a2c870
   * - ``build/flat/csb_slice.spef``
     - parasitics of the routed slice, extracted with the kit's rules
     - ``make netlists``
     - D1, RTL of 2a2c870
   * - ``constraints/csb_slice.func.sdc``, ``constraints/csb_slice.shift.sdc``
     - the slice's constraints in the functional and scan shift modes
     - committed
     - abbc306

The netlist and SPEF are written together by ``scripts/flat_extract.tcl`` from the routed database;
``make netlists`` writes them for both levels, and flat timing reads the same files. ``make handoff``
lists every file of the hand-off with its size and SHA-256 in ``build/handoff/manifest.txt``
(``scripts/handoff_manifest.py``), and fails when one is missing or empty. The final stage keeps its own extraction of the same
database with the same rules in ``build/csb_slice/6_final/final.spef``, and the clock arrival file is timed
on it. The Liberty views extract the routed slice again in their own sessions. Both constraint files
source ``/opt/signoff/sdc.tcl`` of the installed sign-off command for the mean clock arrival, so a timing
session that reads them needs that file. They set a driver on ``clk_core`` unless ``::csb_liberty_view`` is
set, which the view writer does.

Each Liberty view is made from the kit's LVT libraries of its corner, and takes that corner's nominal
conditions from their headers. The kit's RVT buffer library is read as well, only for the port driver that
the constraints name. The SRAMs have one timing view, at typical conditions, which every corner reads.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - kit libraries
   * - SS
     - 0.63 V
     - 100 C
     - ``asap7sc7p5t_{AO,OA,SIMPLE}_LVT_SS_nldm_211120``, ``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122``,
       ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123``
   * - TT
     - 0.70 V
     - 25 C
     - the same with ``TT``
   * - FF
     - 0.77 V
     - 0 C
     - the same with ``FF``
   * - SRAMs, every corner
     - 0.70 V
     - 25 C
     - ``fakeram_256x128``, ``fakeregfile_128x64``

Slice budgets
-------------

Every slice input is registered at the pin and every output leaves a register, so a path across a slice
port has a top half and a slice half. The top's half gets 60% of the period and the slice's half 40%. The
slice constraints put the top's half on every port as its input or output delay, and the slice's own path
keeps the rest less the setup uncertainty, 1,176 - 705.6 - 35 = 435.4 ps in the functional mode. Each delay
is counted from the mean clock arrival at the slice's own registers, midway between the early and the late
arrival, so the slice's insertion delay does not come out of either half. The minimum delay is 0 from the
same point, which checks hold as if the other side launched or captured at that mean arrival.
``signoff/csb_slice.toml`` holds the same budgets for the sign-off command. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

All slice pins lie on the east edge, which faces the spine in the R0 copies (``u_slice0``, ``u_slice2``) and
becomes the west edge in the MY copies (``u_slice1``, ``u_slice3``). The groups follow each other from south
to north in the order of the table's edge column, so the spine taps both copies of a pair at the same height.

.. list-table:: Slice port budgets (shares of 1,176 ps in func and 10 ns in shift)
   :header-rows: 1
   :widths: 12 30 7 10 14 14 13

   * - group
     - ports
     - dir
     - edge, from south
     - top's share
     - slice's share
     - minimum delay
   * - data
     - ``d_valid``, ``d_tag[31:0]``, ``d_data[255:0]``
     - in
     - 1st
     - 705.6 ps, 6.0 ns
     - 470.4 ps, 4.0 ns
     - 0
   * - report
     - ``rp_valid``, ``rp_data[127:0]``; ``rp_credit``
     - out; in
     - 2nd
     - 705.6 ps, 6.0 ns
     - 470.4 ps, 4.0 ns
     - 0
   * - clock and reset
     - ``clk_core``; ``rst_n``
     - in
     - 3rd
     - 705.6 ps, 6.0 ns for ``rst_n``, none for the clock
     - 470.4 ps, 4.0 ns for ``rst_n``
     - 0
   * - queue credit
     - ``q_credit``
     - out
     - 4th
     - 705.6 ps, 6.0 ns
     - 470.4 ps, 4.0 ns
     - 0
   * - release count
     - ``pt_release[1:0]``
     - out
     - 4th
     - 705.6 ps, 6.0 ns (bit 1 is tied low in the slice)
     - 470.4 ps, 4.0 ns
     - 0
   * - message
     - ``m0_valid``, ``m0_data[127:0]``, ``m1_valid``, ``m1_data[127:0]``
     - in
     - 4th
     - 705.6 ps, 6.0 ns
     - 470.4 ps, 4.0 ns
     - 0
   * - register bus
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``; ``cfg_ack``, ``cfg_rdata[31:0]``,
       ``ready``
     - in; out
     - 5th
     - 705.6 ps, 6.0 ns
     - 470.4 ps, 4.0 ns
     - 0
   * - scan
     - ``scan_in[7:0]``; ``scan_out[7:0]``; ``scan_en``
     - in; out; in
     - 6th
     - 705.6 ps, 6.0 ns, none for ``scan_en``, which both modes hold constant
     - 470.4 ps, 4.0 ns, none for ``scan_en``
     - 0

Flat timing measures the margin across the boundary, over the four instances, in the functional mode
(D1; ps):

.. list-table:: Worst slack of the paths through each group of slice ports
   :header-rows: 1

   * - group
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - data
     - +523.8
     - +91.5
     - +785.8
     - +39.1
   * - report
     - +538.6
     - +60.9
     - +781.1
     - +36.5
   * - reset
     - +638.2
     - +208.0
     - +873.8
     - +103.0
   * - queue credit
     - +670.6
     - +158.2
     - +854.2
     - +95.2
   * - release count
     - +588.9
     - +201.2
     - +796.9
     - +113.6
   * - message
     - +634.6
     - +80.5
     - +838.8
     - +25.5
   * - register bus
     - +266.4
     - +84.1
     - +564.6
     - +44.8
   * - scan
     - not timed in func (+5,223.0 in shift)
     - +204.8
     - not timed in func
     - +137.5

On the slice's side alone its sign-off (D1) has +72.8 ps of setup at SS and +5.2 ps of hold at FF over all
its paths, port paths included. At the top, on the slice's views, the report group's hold is the tightest:
+1.5 ps at FF on ``record[121]`` of ``u_report_merger.g_slice[2].g_entry[2]``, from
``u_slice2/rp_data[121]``, in D1, against +36.5 ps for the group in flat timing.

The top's own ports carry the budgets of the requirements, counted in the same way from the mean clock
arrival at the top's registers, with the same driver and load.

.. list-table:: Top-level port budgets
   :header-rows: 1
   :widths: 36 8 8 24 12 12

   * - ports
     - edge
     - dir
     - func
     - shift
     - clock
   * - ``tr_m0_valid``, ``tr_m0_data``, ``tr_m1_valid``, ``tr_m1_data``, ``tr_d_valid``, ``tr_d_data``,
       ``tr_d_tag``
     - south
     - in
     - 470 ps
     - 4.0 ns
     - ``clk_core``
   * - ``tr_m0_credit``, ``tr_m1_credit``, ``tr_d_credit``, ``tr_ready``
     - south
     - out
     - 470 ps
     - 4.0 ns
     - ``clk_core``
   * - ``rpt_valid``, ``rpt_data``
     - south
     - out
     - 590 ps
     - 4.0 ns
     - ``clk_core``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``; ``reg_ack``, ``reg_error``, ``reg_rdata``
     - west
     - in; out
     - 2.5 ns
     - 4.0 ns
     - ``clk_reg``
   * - ``scan_in[38:0]``; ``scan_out[38:0]``
     - west
     - in; out
     - 470 ps in, 0 ps out, hold only
     - 4.0 ns
     - ``clk_core``
   * - ``scan_in[39]``; ``scan_out[39]``
     - west
     - in; out
     - 470 ps in, 0 ps out, hold only
     - 4.0 ns
     - ``clk_reg``
   * - ``scan_en``
     - west
     - in
     - constant 0, not timed
     - constant 1, not timed
     -
   * - ``rst_core_n``, ``rst_reg_n``
     - west
     - in
     - at most 1,176 ps from the pin, no hold
     - at most 10 ns
     - none

Top level
---------

.. list-table:: Top files
   :header-rows: 1
   :widths: 28 42 14 16

   * - file
     - content
     - made by
     - run, commit
   * - ``build/emuwren_csb/6_final/final.gds``
     - layout of the routed top with the slice's GDS and the kit's cells
     - ``make top-final``
     - D1, RTL of 2a2c870, signed off at 1d7a7d0
   * - ``build/flat/emuwren_csb.v``
     - gate-level netlist of the routed top, with the four slices as instances of ``csb_slice``
     - ``make netlists``
     - D1, RTL of 2a2c870
   * - ``build/flat/emuwren_csb.spef``
     - parasitics of the routed top, the slices excluded
     - ``make netlists``
     - D1, RTL of 2a2c870
   * - ``constraints/emuwren_csb.func.sdc``, ``constraints/emuwren_csb.shift.sdc``
     - the top's constraints in the functional and scan shift modes
     - committed
     - f6cb86e (func), b899576 (shift)

The SHA-256 of every hand-off file, as ``make handoff`` lists them (``build/handoff/manifest.txt``), were
written by ``scripts/handoff_manifest.py`` with ``--rst doc/handoff_files.rst`` in a clean clone of 1d7a7d0
on D1's build, whose sign-off runs read these files. ``make handoff`` in the same clone, after its
``make -j4 signoff``, wrote ``build/handoff/manifest.txt`` with the same 16 sizes and SHA-256.

.. include:: handoff_files.rst

The Makefile writes no LEF or Liberty view of the top itself. The floorplan is drawn by
``flow/floorplan_top.py`` from the slice's outline and the settings in ``flow/settings.mk``. The figures below
were read back from a placed top database. They depend on nothing but the frozen slice outline and those
settings, so every rebuild gives the same.

.. list-table:: Top floorplan
   :header-rows: 1
   :widths: 25 45 30

   * - item
     - figure
     - set by
   * - die
     - 271.134 x 328.320 um (1:1.21), core 0.216 um inside at west and east, 0.540 um at south and north
     - width from two slices and the spine, height from the strip, two slices and the channel
   * - ``u_slice0``
     - south-west, R0, lower left corner at (0.216, 14.400) um
     - flush with the core's west edge, above the strip
   * - ``u_slice1``
     - south-east, MY, at (155.574, 14.400) um
     - flush with the core's east edge, above the strip
   * - ``u_slice2``
     - north-west, R0, at (0.216, 177.024) um
     - flush with the core's west and north edges
   * - ``u_slice3``
     - north-east, MY, at (155.574, 177.024) um
     - flush with the core's east and north edges
   * - spine
     - 40.014 um between the slice pairs
     - ``TOP_SPINE`` 40.0
   * - plain channel between the pairs
     - 11.964 um (limit 12 um)
     - ``TOP_CHANNEL`` 12.0, with slice origins on the 0.192 um grid where the M4 and M6 tracks meet
   * - south strip
     - 14.400 um, the full width
     - ``TOP_STRIP`` 14.0, rounded up to that grid
   * - south pins
     - 680 on M5 and M7, 70.284 to 200.656 um
     - ``pins/emuwren_csb.south.txt``
   * - west pins
     - 82 in the channel between the west slices (clocks, resets, register port) and 81 at the west end of
       the strip (scan), on M4 and M6 at 0.096 um
     - ``TOP_WEST_PIN_LAYERS``
   * - routing
     - signals on M2 to M7 at the top and on M2 to M6 in the slices, clocks from M4, power on M8 and M9
     - ``MIN_ROUTING_LAYER``, ``SLICE_MAX_ROUTING_LAYER``, ``TOP_MAX_ROUTING_LAYER``

The power grid is built by ``flow/pdn_slice.tcl`` in the slice and ``flow/pdn_top.tcl`` at the top. Each
strap is a VDD and VSS pair, and the table gives the width of one strap and the spacing within the pair in
um. The slice's supply pins are its M6 straps and the top's are its M9 straps, where the chip's grid lands.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 8 14 10 10 10 10 38

   * - layer
     - direction
     - width
     - spacing
     - pitch
     - offset
     - where
   * - M1, M2
     - along the rows
     - 0.018
     -
     - 0.54
     - 0
     - rails of every standard cell row, both levels
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - both levels
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - 1.0
     - over each SRAM, with vias to its M4 supply rails
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - both levels, and the slice's supply pins
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - 2.0
     - top, and over each slice with vias down to its M6 straps
   * - M8
     - horizontal
     - 1.6
     - 0.4
     - 10.8
     - 4.0
     - top
   * - M9
     - vertical
     - 1.6
     - 0.4
     - 10.8
     - 4.0
     - top, and the top's supply pins

The M6 to M7 and M8 to M9 vias use cut pitches of 0.078 and 0.114 um, which the kit's rule deck needs above
M6.

``clk_core`` enters on the west edge in the channel between the west slices and is built as one tree from
the spine's centre to the top's registers and the four slice clock pins, balanced against the slice's mean
arrival in ``csb_slice_clock.txt``. In the tree stage of D1's top the repair added 1,991 hold buffers.
In flat timing of D1's layouts at SS, the top's registers are clocked 488.3 to 559.4 ps after the clock pin
(mean 511.0 ps, spread 71.2 ps), and each slice's registers over 56.5 ps, from 498.7 ps (``u_slice2``) to
564.4 ps (``u_slice0``). The four slices' means lie within 9.2 ps of each other (518.4 to 527.6 ps).
The slice's own tree has 56.5 ps of skew over its register and SRAM clock pins, and the top's sign-off
reads 510.4 ps of insertion delay and 68.5 ps of skew at its registers (D1).

South-edge pin order
--------------------

The interconnect abuts the south edge, so its pins follow the trace port's own order, with the message
channels interleaved byte by byte with the data channel from west to east, and the report channel after
them. ``pins/south_edge.py`` writes that order to ``pins/emuwren_csb.south.txt``, one port bit a line from
west to east, and ``flow/floorplan_top.py`` reads the file and places the pins in it at a pitch of 0.192 um,
alternating M5 and M7 from M5 at the west end, centred on the die. Within each byte the bits rise from west
to east.

.. list-table:: South edge by group
   :header-rows: 1

   * - positions
     - ports
     - pins
   * - 0 to 6
     - ``tr_m0_valid``, ``tr_m0_credit``, ``tr_m1_valid``, ``tr_m1_credit``, ``tr_d_valid``,
       ``tr_d_credit``, ``tr_ready``
     - 7
   * - 7 to 518
     - 16 groups of 32 bits, group k holding ``tr_m0_data[8k+7:8k]``, ``tr_m1_data[8k+7:8k]`` and
       ``tr_d_data[16k+15:16k]``
     - 512
   * - 519 to 550
     - ``tr_d_tag[31:0]``
     - 32
   * - 551 to 679
     - ``rpt_valid``, ``rpt_data[127:0]``
     - 129

``make check-top-floorplan`` runs ``scripts/check_top_floorplan.py`` on the placed top (or on
``CHECK_TOP_DB``), compares every south pin with the file position by position, and measures the plain
channels between the slices. On D1's final top it passed: 680 south pins in the file's order, plain
channels of 11.964 um. The table below is written by
``python3 scripts/handoff_tables.py``, which reads the pins from the placed top database and stops when they
differ from the file.

.. include:: south_pins.rst

Flat timing
-----------

Flat timing checks both levels together, with all four slice instances. ``make flat-timing`` extracts the
routed databases of both levels (``build/csb_slice/6_final/final.odb`` and
``build/emuwren_csb/6_final/final.odb``) into a netlist and SPEF each, links them in OpenSTA with each slice
instance annotated with the slice's parasitics, and reads the top's constraints of the mode with the slice's
SRAM derate added. It runs one session for each mode (func, shift) and corner (SS, TT, FF), six in all, on
the kit's libraries of that corner, with the SRAMs' typical view at every corner. Each session writes
``build/flat/MODE_CORNER.rpt`` with the five worst setup and hold paths of each path group, the worst and
total negative slack, and the spread of clock arrival over the register and SRAM clock pins of the top and
of each slice instance.
Each session also reports every pin over the Liberty slew and capacitance limits, across both levels. Each
level's sign-off reads the other through its views. The slice's views give each input pin the slew limit
under which the slice was signed off (E2), so the top's repair and sign-off limit a long top wire into a
slice pin, and flat timing checks that wire again at the slice's cells behind the pin. Pins on nets that a
tie cell drives are counted apart, since those nets never switch.
``scripts/flat_summary.py`` collects them in ``build/flat/summary.txt`` and fails on negative slack, a
slew or capacitance violation, a missing figure, a session error or a register that sees no clock.

D1's layouts (``runs/d1_repair_run.rst``) give, in ps (estimates, since the SRAMs' timing view is typical
only):

::

    report        setup WNS   setup TNS   hold WNS    hold TNS
    func_SS            72.8         0.0       15.2         0.0
    func_TT           301.6         0.0        9.3         0.0
    func_FF           351.9         0.0        5.2         0.0
    shift_SS         5223.0         0.0       15.2         0.0
    shift_TT         5361.9         0.0        9.3         0.0
    shift_FF         5445.5         0.0        5.2         0.0

Setup, hold, slew and capacitance are met in every mode and corner, with no pin over a Liberty limit, on a
tie net or elsewhere. The top's final stage reads the slices' worst input pin slew, 78.1 ps at SS on
``u_slice2/scan_in[3]``, over 1,608 data input pins with the 784 on tie nets left out (limit 320 ps). The
slice's final stage reads the SRAMs' worst input pin slew, 88.2 ps on ``fakeram_256x128`` (``addr_in[2]``
of ``u_data_path.g_shadow[2]``) and 35.7 ps on ``fakeregfile_128x64`` (``ren_in`` of
``u_state_pipe.u_state_bank1``), against the 227 ps limit of their typical-only view (estimates).

The worst setup path at SS is the slice's own, ``u_state_pipe.i_message[5]`` to ``record[13]`` (+72.8 ps in
each instance). The worst hold path at FF is the slice's own too, ``u_data_path.d2_tag[9]`` to
``u_data_path.record[24]`` (+5.2 ps in each instance). At SS it is at the top, from
``u_data_ingress.capture_data[44]`` to ``u_data_ingress.g_pair[0].data[44]`` (+15.2 ps). The full reports
are remade by ``make flat-timing`` into ``build/flat/``.

Scan
----

Scan is full. Every flop but the reset synchronizers is a mux-D scan flop, swapped in after synthesis by
``flow/scan_swap.py`` and stitched after global placement by ``flow/scan_stitch.py``, one clock domain a
chain. Each slice has eight chains, which the top brings out to ``scan_in[31:0]`` and ``scan_out[31:0]``
(``u_sliceN`` holds chains 8N to 8N+7), and the top has eight of its own (``SCAN_CHAINS``), 32 to 38 on
``clk_core`` and 39 on ``clk_reg``.

.. list-table:: Scan for test
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - scan flop
     - ``SDFHx1`` to ``SDFHx3`` in place of ``DFFHQNx1`` to ``DFFHQNx3``. The flop has only the inverted
       output, so every flop of a chain inverts, and a chain of odd length returns the complement of what
       was shifted in.
   * - scan enable
     - ``scan_en``, active high. It selects the scan input of every flop, opens every clock gate and holds
       both synchronized resets inactive.
   * - shift
     - 100 MHz on ``clk_core`` and ``clk_reg``, which the shift constraints time in phase, with 4.0 ns of
       input and output delay on every port of the top
   * - capture
     - with ``scan_en`` low, timed by the functional constraints
   * - ``scan_en`` timing
     - held constant by the constraints of both modes, so its fan-out is not timed and it must settle with
       the clocks stopped between shift and capture
   * - resets
     - ``rst_core_n`` and ``rst_reg_n`` reach only the unscanned synchronizers. Held high through test,
       they keep the synchronized resets released in capture as well.
   * - chain order
     - by placement, so it changes with every placement. Patterns take it from the final database's
       netlist, where each flop's scan input is driven by the one before it.
   * - chain ends
     - no chain ends on the first stage of a synchronizer (``SCAN_END_EXCLUDE``)
   * - SRAMs
     - not in the chains, with no test logic of their own

These flops are left out of the chains. The slice has none, since its scan swap leaves no flop out.

.. list-table:: Flops without scan
   :header-rows: 1

   * - flops
     - clock
     - reason
   * - ``u_core_reset_sync.stage1``, ``stage2``
     - ``clk_core``
     - core reset synchronizer, kept with its asynchronous reset, which no ASAP7 scan flop has
   * - ``u_reg_reset_sync.stage1``, ``stage2``
     - ``clk_reg``
     - register port reset synchronizer, as above
   * - ``u_core_up_sync.stage1``, ``stage2``
     - ``clk_reg``
     - core reset seen in the ``clk_reg`` domain, as above

The chain lengths are generated with the pin table.

.. include:: scan_chains.rst

The shift simulation is ``make check-scan-slice`` for the slice and ``make check-scan-top`` for the top
(``mk/checks.mk``). It writes the netlist of the placed database, or of ``CHECK_SLICE_DB`` and
``CHECK_TOP_DB``, shifts a random pattern through every chain in Icarus at 100 MHz with ``scan_en`` and the
resets held high, and checks each chain's length and data against the chain list. On the final databases
(D1, in its ``make signoff`` at 1d7a7d0) it passed: 8 chains and 4,404 flops in the slice, 40 chains and
23,392 flops at the top, 941 cycles at 100 MHz.

Power and IR drop
-----------------

Power and the static IR drop come from the sign-off command's power and ir checks at each level
(``make signoff-slice``, ``make signoff-top``), on the testbench's workload run (``+test=workload``) in the
functional mode at the typical corner. The slice's power is that of ``u_slice0`` in the top's workload. Power per level, and
the drop with its worst point: the slice 54.50 mW and 0.50% (D1); the top with its four slices 225.25 mW
and 1.23% (8.64 mV) on VSS at (213.2, 251.0) um in ``u_slice3`` and 1.15% (8.03 mV) on VDD at (57.9, 88.7)
um in ``u_slice0``, near each slice's centre (D1, the sign-off command's ``ir/VSS.voltage.csv`` and
``ir/VDD.voltage.csv``). The drop maps in ``runs/`` are of S8's layout, whose worst points lie at the same
places (1.24% and 1.15%).
The drop may reach 1.0% of the supply in the slice, fed at its M6 pins, and 2.0% at the top, fed at its M9
pins, because the two drops add within the 3% of each rail.

The sign-off command adds the power that the requirements state for each SRAM to every SRAM instance
(``macro_mw`` in ``signoff/csb_slice.limits.toml``), so every figure of power or drop is an estimate.

.. list-table:: SRAM power assumed
   :header-rows: 1

   * - macro
     - per SRAM
     - per slice
     - four slices
   * - ``fakeram_256x128``, four a slice
     - 6 mW
     - 24 mW
     - 96 mW
   * - ``fakeregfile_128x64``, two a slice
     - 3 mW
     - 6 mW
     - 24 mW

Known limits
------------

The SRAMs have only a typical timing view (0.70 V, 25 C, 218 ps clock to output), which every corner reads.
The slice constraints of both modes set ``set_timing_derate -early 0.90 -cell_delay`` and
``set_timing_derate -late 1.10 -cell_delay`` on the library cells ``fakeram_256x128`` and
``fakeregfile_128x64``, in place of the 0.95 and 1.05 on every other cell. The derate covers the SRAMs' cell
delays only, and their setup and hold checks take none. The top's constraints set no SRAM derate and leave
it to the slice's Liberty views. Flat timing sets the same two commands on every instance whose cell name
begins with ``fake``. The sign-off configurations (``signoff/*.toml``) name no derate, and the sign-off
command times each level with that level's constraints. Every timing figure on a path
through an SRAM is an estimate, and hold at FF on the SRAM outputs rests on typical delays less 10%.

Figures from the flow's own stages (placement, clock tree, global routing, the ECO) use the flow's
extraction and the SRAMs' typical view, and are estimates. Power and IR drop rest on the stated SRAM power
and are estimates too.

Hold across the slice boundary reads differently on the slice's Liberty view and in flat timing. On the
view, the slice's own clock tree takes the early derate with no reconvergence credit against the top's
tree, so a slice output into a top register is 15 to 30 ps more pessimistic than in flat timing, where
both trees are traced: ``u_slice3/rp_data[114]`` into the report merger was -3.4 ps at SS in the top's
sign-off run and +11.9 ps in flat timing (S8). The top's sign-off, on the views, is the bar.

Port budgets count from a reference register near the mean clock arrival, which each timing session picks
among the corners that it has loaded. The flow's two-corner sessions and the sign-off command's one-corner
sessions can pick different registers: at FF the top's reference in sign-off arrived 12.4 ps earlier than
in the flow (S8), which the flow's last fix round allows for on paths from input ports.

The kit's clock gate has its one rising clock arc without a condition beside falling arcs with conditions.
With ``scan_en`` at 1, OpenSTA passes no rising clock through a gate, and shift-mode timing on the kit's
libraries leaves the registers behind the gates unchecked. Flat timing reads copies of the libraries
without that condition, as the sign-off command does in its own sessions. The flow repairs timing in the
functional mode only, and the slice's Liberty views are written from the functional constraints, so shift
timing across the slice boundary is judged by flat timing.

The slice was signed off with a BUFx2 driving each input. Its Liberty views give each input pin the slew
limit under which it was signed off, 320 ps at every corner, and the top's repair and sign-off read it. The
top's fix round also puts a chain of repeaters, one every 100 um, on every slice data pin more than 100 um
from its driver and on any data pin over 300 ps at SS, and flat timing checks the slice's cells behind the
pins: in D1 none is over its limit, and the worst slice input pin is at 78.1 ps at SS.

The kit has no layout for its SRAMs, so both GDS files hold them as empty cells. Neither ``make slice-final``
nor ``make top-final`` writes a netlist; ``make netlists`` writes them from the final databases.

Open items stand in ``signoff/pending``, each with its figure, and in the README's list of open items.
