V3 release run (release 1.1)
============================

``make -j4 release`` in a clean clone of f63e914 with an empty build folder, on this machine (15 cores,
48 GB), with the lock beside the clone as the sign-off command expects. The flow differs from 1.0's
(V2, db01c0a) in three places: the slice's hold ECO routes only the nets that it changes, every other
wire held, with the router's own checker between routes (E1); the slice's Liberty views carry the slew
limit of each input pin (E2); and each level's final stage reports the worst slew at its macros' input
pins. The top's fix round still reroutes every net. Thread counts are 1.0's: 14 for every stage but the
slice's ECO (8) and the top's tree, global route and detailed route (7), which run beside it. The run
started at 01:32:42 UTC and ended at 05:33:20 UTC, after 4 h 00 min 38 s (V2: 4 h 14 min 54 s), with exit
status 2: **the top's sign-off under the release bars failed on the record check alone** (below), so
``make handoff`` did not run, and release 1.1 is not made by this run. Beside it ran E3 (6 threads at the
lowest priority, at most 15.7 GB) from 01:44 to 03:00 and from 03:57 to 04:42.

Stages
------

Times are those of each stage's files (UTC, start to end).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - stage
     - time
     - result
   * - synthesis, floorplan and placement of both levels, slice LEF and placed views
     - 01:32 to 01:37
     - the slice as in V2; the top's placement repair reads the placed slice views, now with input pin slew
       limits, and put in 1,522 buffers (V2: 1,491)
   * - slice tree and global route
     - 01:35 to 01:41
     - 1,614 hold buffers at the tree and 41 at global routing (V2: the same)
   * - slice guides and detailed route
     - 01:41 to 02:35
     - 7,324, 1,008, 666, 56, 2, 1, 1 and 0 violations, as in V2; the router's own time 49 min 26 s (V2:
       49 min 41 s)
   * - slice views before the ECO
     - 02:35
     - as in V2 but for the input pin slew limits
   * - slice ECO (8 threads, beside the top)
     - 02:35 to 03:03
     - 14 endpoints under the 5 ps margin, 14 buffers and 27 changed nets (V2: the same); every other net
       held; four routes of 27, 29, 31 and 32 nets, with 2, 2, 1 and 0 violations naming a routed net in
       the router's checker after them (18 tiles each); 26 min 39 s for the routes and checks and 28 min for
       the stage (V2: 1 h 25 min 42 s of routing, 1 h 31 min for the stage); 2 other nets with new wires
       (V2: every net rerouted). Before it setup +70.7 ps, hold +1.9 ps at SS and +1.0 ps at FF; after it
       +70.7, +3.9 and +5.0 ps (V2: +73.7, +4.3 and +3.2 ps). The untouched endpoints within 30 ps of hold
       (89 at SS, 3,701 at FF) moved by -4.0 to +1.0 ps; one at each corner ended under the 5 ps margin,
       ``u_data_path.d0_tag[21]`` at SS (7.9 to 3.9 ps), met
   * - slice final, GDS, views
     - 03:03 to 03:04
     - clock arrival at SS 263.3 to 321.3 ps over the 4,412 register and SRAM clock pins, spread 58.0 ps
       (V2: 59.1 ps; the kept clock wires are those of the detailed route); the SRAMs' worst input pin slew
       83.4 ps (256x128) and 78.7 ps (128x64), limit 227 ps
   * - slice sign-off under the release bars (4 cores)
     - 03:04 to 03:28
     - **SIGNOFF PASS**, 29 checks, the record check passing on all 16 figures against S7's record
   * - slice sign-off with ``--record`` (4 cores, own ``--out``, in a second clone of f63e914 on the same
       build folder)
     - 03:31 to 03:57
     - SIGNOFF PASS, 28 checks (the record check not applicable, as it writes the record); its 14 figures
       are the slice's rows of ``runs/signoff.csv``
   * - top tree (7 threads)
     - 02:35 to 02:38
     - 2,802 hold buffers (V2: 2,404) and 138 buffers for setup on 95 nets (V2: 69 on 57); after balancing
       setup +83.6 ps at SS (V2: +169.2 ps), after repair setup +87.2 ps and hold +10.9 ps at SS, +6.5 ps at
       FF (V2: +123.6, +17.8 and +6.3 ps)
   * - top global route and guides (7 threads)
     - 02:38 to 02:50
     - 36 buffers for slew on 24 nets (V2: 47 on 33); setup +78.4 ps at SS, hold -6.1 ps at FF (V2: +100.7
       and -6.6 ps), no hold repair needed beyond the -10 ps threshold
   * - top detailed route (7 threads)
     - 02:50 to 04:13
     - 12,078, 1,572, 1,019, 28, 6, 4, 4 and 0 violations (V2: 12,597 to 0 in seven passes); the router's
       own time 1 h 18 min 52 s, peak 17.4 GB
   * - top fix round (14 threads)
     - 04:13 to 05:11
     - routed hold -16.9 ps at SS and -6.7 ps at FF, setup +75.2 ps at SS (V2: -6.5, -8.4 and +116.6 ps).
       83 nets chained with 84 repeaters (81 slice pins over 100 um from their drivers, 2 pins over 300 ps;
       V2: 115 nets, 190 repeaters), 1 clock buffer at ``u_dispatch.m0_valid[2]`` (clock slew 73.4 ps),
       327 endpoints under the margins (12 ps at SS, 8 ps at FF) with 325 hold buffers, 45 of them second
       or third in series; 410 cells and 742 changed nets (V2: 505 and 869); then every net rerouted,
       12,341, 1,491, 1,034, 27, 18, 10 and 0 violations, 55 min 52 s (31,831 other nets with new wires).
       After it setup +72.1 ps at SS and +307.9 ps at FF, hold +11.4 ps at SS and +5.7 ps at FF. Of the
       untouched endpoints within 30 ps of hold (356 at SS, 4,906 at FF), the reroute moved them by -8.1
       to +13.9 ps at SS and -7.4 to +16.9 ps at FF, and left 2 under the 12 ps margin at SS and 20 under
       the 8 ps margin at FF (V2: nine at FF), all met
   * - top final, GDS
     - 05:11 to 05:13
     - 31,375 cells (V2: 30,892); the slices' worst input pin slew 92.4 ps at SS, on ``u_slice0/rst_n``
       (1,608 data input pins, 784 of them tied off; limit 320 ps; V2: 163.8 ps, E2)
   * - top sign-off under the release bars (14 jobs), flat timing, credit loops, own checks
     - 05:13 to 05:33
     - **SIGNOFF FAIL**: 29 checks pass, and the record check fails on one of its 17 figures, setup slack
       +72.1 ps against S11's recorded +118.7 ps (bar 23.5 ps, 2% of the period). Flat timing met in every
       mode and corner; the credit loop check and ``make checks`` on both final databases pass
   * - hand-off manifest (``make handoff``)
     - not run
     - make stopped at the failed sign-off

The run's own end lines (``release.log``):

::

    SIGNOFF PASS csb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS credit loops: at most 5 cycles at full rate, every loop over four cycles with a cause, 0 failures
    PASS reset_x
    PASS top_floorplan
    PASS scan_shift csb_slice
    PASS scan_shift emuwren_csb
    PASS flat timing: 6 reports, 0 failures
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.072097, recorded as 0.11868 (within 0.0235)
    SIGNOFF FAIL emuwren_csb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Why the top's setup moved
-------------------------

The slice's placed views now carry input pin slew limits, and the top's placement repair reads them, so
the top differs from V2's from its first repair on (1,522 buffers against 1,491), and every later stage
with it. Its worst setup path at SS in sign-off is the discard counter of ``u_core_regs``:
``u_data_ingress.discard_counted`` to ``u_core_regs.data_discard_count[31]``, through the counter's carry
chain of ten OR gates, most with a buffer after them (+72.1 ps). In V2 the same counter's top bit was worst
too, from ``data_discard_count[2]`` (+117.8 ps), placed otherwise. Setup is met with 72.1 ps to spare; the record
check compares with the record of S11, a build of the 1.0 flow, and its bar is 23.5 ps.

The record
----------

``signoff run --record`` wrote V3's figures to ``runs/signoff.csv``, each level in a second clone of
f63e914 on V3's build folder with its own ``--out``: the slice from 03:31 to 03:57 (SIGNOFF PASS, 28
checks; the record check is not applicable in a run that writes it), the top from 05:35 to 05:55
(SIGNOFF PASS, 29 checks). The record now holds V3's figures at both levels (commit 1d45ba5). With it,
``signoff run --release`` ran on V3's build in a clone of 1d45ba5 with the build folder linked, at both
levels at once (the top at 11 jobs, the slice at 4, each with its own ``--out``, 05:55 to 06:22): both
pass under the release bars, SIGNOFF PASS, the slice 29 checks and the top 30, the record check passing
on all 16 and 17 figures. These runs are not a release run: the design was built from f63e914 and is
signed off against a record written from itself.

Flat timing (``build/flat/summary.txt``, estimate: the SRAMs' timing view is typical only), in ps:

::

    report        setup WNS   setup TNS   hold WNS    hold TNS
    func_SS            70.7         0.0       14.8         0.0
    func_TT           252.4         0.0        5.9         0.0
    func_FF           314.2         0.0        0.4         0.0
    shift_SS         5135.9         0.0       14.8         0.0
    shift_TT         5285.8         0.0        5.9         0.0
    shift_FF         5379.2         0.0        0.4         0.0

No pin is over a Liberty slew or capacitance limit (the 33 pins on each slice's tied ``pt_release[1]``
counted apart, as before). At SS the top's registers are clocked 528.8 to 603.1 ps after the clock pin
(spread 74.2 ps; V2: 66.7 ps), each slice's over 58.0 ps; ``u_slice2``'s registers are clocked 45 ps later
than the other slices' (mean 599.5 ps against 551.0 to 558.3 ps), and its clock pin has a slew of 127.3 ps
(V2: 80.5 ps). Flat hold at FF is +0.4 ps (V2: +3.0 ps), met, on a path inside ``u_slice2``
(``u_regs.init_address[2]`` to ``u_state_pipe.x_message[21]``), and the next two worst are inside it too;
the slice alone reads +5.0 ps of hold at FF. The slow clock edge at that pin changes the slice's own skews.

Flat timing's worst slack across each group of slice ports, over the four instances, in the functional
mode (ps; the shift mode's hold is the same within 0.8 ps):

::

    report       slice ports       setup     hold  (ps, worst over the four instances)
    func_SS      data              493.4     84.7
    func_SS      report            496.8     55.6
    func_SS      reset             694.5    165.6
    func_SS      queue_credit      561.9    212.7
    func_SS      release_count     605.4    162.3
    func_SS      message           640.9     77.7
    func_SS      register_bus      338.8     97.8
    func_SS      scan               none    222.2
    func_FF      data              778.2     34.7
    func_FF      report            763.3     34.7
    func_FF      reset             893.4     71.2
    func_FF      queue_credit      785.7    120.3
    func_FF      release_count     817.6     86.3
    func_FF      message           875.6     16.2
    func_FF      register_bus      624.7     50.8
    func_FF      scan               none    147.3

Against 1.0
-----------

.. list-table:: Release 1.0 (V2, db01c0a) and V3 (f63e914), sign-off figures unless named
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - V2 (1.0)
     - V3
   * - slice setup at SS / TT / FF (func)
     - +73.7 / +229.5 / +277.8 ps
     - +70.7 / +234.9 / +278.2 ps
   * - slice hold at SS / TT / FF (func and shift)
     - +14.1 / +10.5 / +3.2 ps
     - +14.3 / +10.8 / +5.0 ps
   * - top setup at SS / TT / FF (func)
     - +117.8 / +428.8 / +488.2 ps
     - +72.1 / +400.6 / +488.5 ps
   * - top hold at SS / TT / FF (func and shift)
     - +7.6 / +6.8 / +0.9 ps
     - +11.4 / +9.2 / +5.7 ps
   * - setup in shift at SS, slice and top
     - +3.665 ns, +5.223 ns
     - +3.671 ns, +5.275 ns
   * - flat timing: setup at SS, hold at SS / TT / FF
     - +73.7 ps, +13.3 / +8.6 / +3.0 ps
     - +70.7 ps, +14.8 / +5.9 / +0.4 ps
   * - cells, slice and top
     - 26,189 and 30,892
     - 26,189 and 31,375
   * - hold buffers, slice
     - 1,756: 1,742 cells named as hold buffers in the final database (the tree stage reported 1,614 and
       global routing 41) and 14 from the ECO
     - the same
   * - hold buffers, top
     - 2,718: 2,404 from the tree, 314 from the fix round
     - 3,127: 2,802 from the tree (as named in the final database), 325 from the fix round
   * - slice ECO: changed nets, nets with new wires, time
     - 27 changed; every signal net rerouted; 1 h 25 min 42 s of routing at 8 threads
     - 27 changed; 2 other nets with new wires; 26 min 39 s of routing and checks, 28 min for the stage
   * - top fix round: cells, changed nets, time
     - 505 cells, 869 nets, every net rerouted, 57 min; nine endpoints under the FF margin after it
     - 410 cells, 742 nets, every net rerouted, 58 min; 20 at FF and 2 at SS under the margins after it
   * - clock insertion and skew at the registers (SS), slice
     - 320.8 ps, 59.1 ps
     - 321.1 ps, 58.0 ps
   * - clock insertion and skew at the registers (SS), top
     - 558.4 ps, 66.2 ps
     - 557.2 ps, 74.6 ps
   * - port skew at SS, clock slew at TT: slice; top
     - 17.6 ps, 37.5 ps; 24.9 ps, 36.6 ps
     - 17.3 ps, 37.3 ps; 22.7 ps, 36.9 ps
   * - static IR drop VSS / VDD: slice; top
     - 0.51% / 0.49%; 1.24% / 1.15%
     - 0.51% / 0.49%; 1.24% / 1.15%
   * - power on the workload at TT: slice; top with its slices (estimate)
     - 54.74 mW; 226.59 mW
     - 54.74 mW; 226.73 mW
   * - wire and vias: slice; top
     - 191,778.5 um, 257,772; 378,526 um, 295,597
     - 191,762.6 um, 257,465; 376,923 um, 295,653
   * - slices' worst input pin slew at SS
     - 163.8 ps (E2, read on V2's layout)
     - 92.4 ps
   * - hand-off files
     - listed with their SHA-256 in the hand-off notes
     - 16 files (below); 7 equal to V2's: the slice's LEF and gate-level netlist, the four constraint
       files and the south pin order

Since ``make handoff`` did not run, the manifest of V3's build was written by the script that it calls,
``python3 scripts/handoff_manifest.py --out build/handoff/manifest.txt``, in the release clone after the
run (16 files, commit f63e914):

.. list-table:: Hand-off files of V3 against V2's
   :header-rows: 1
   :widths: 34 12 54

   * - file
     - bytes
     - SHA-256 (V3), and V2's where it differs
   * - ``build/csb_slice/6_final/final.gds``
     - 36,002,384
     - ``285f55be9ea93ac0af0c11368f5607cf82224fee3857fd92fe3a6d7802231d97``; V2: ``c557fa50212bcb6d...``
   * - ``build/csb_slice/views/csb_slice.lef``
     - 123,230
     - ``78cd5acfc6d4563de2685956e90e64bcdf4a841653bcd19d361c2b5486582222``; same as V2
   * - ``build/csb_slice/views/csb_slice_SS.lib``
     - 441,579
     - ``e9408c02f5ea5e17d9d5fbe2d81533b9add2621f8b1d487368cbfdb2f513e8a2``; V2: ``eea649a3a33c27e8...``
   * - ``build/csb_slice/views/csb_slice_TT.lib``
     - 440,580
     - ``6651e733beb539da8c5ed21b63446c5b4add14b13edae0a88ce56f652a13ea8b``; V2: ``266e0cf5ed257c83...``
   * - ``build/csb_slice/views/csb_slice_FF.lib``
     - 439,990
     - ``1e47418d68c08df9bac63247bd7d02545accff005cfd7b1b0825529d577b0e59``; V2: ``c9d07757f8ddc24e...``
   * - ``build/csb_slice/views/csb_slice_clock.txt``
     - 814
     - ``10622b500e6400e26733572f11e79dec4f000b52b101cba8a5b34771b5803812``; V2: ``be68d82d16db9fb2...``
   * - ``build/flat/csb_slice.v``
     - 4,826,329
     - ``9f4311e8f2374a2ad7133a9b40dbcce3ae852d0ab4dc160ab38628c444475426``; same as V2
   * - ``build/flat/csb_slice.spef``
     - 40,301,979
     - ``2507ee38f09d562d24fed65b6be7615d2f77c86019f95e92b44060d5528cf76d``; V2: ``2f0f72f6b24fee77...``
   * - ``constraints/csb_slice.func.sdc``
     - 1,883
     - ``c36bf4dd580cac5d14b4161e63659bab42848994edf255627338770f05d536c1``; same as V2
   * - ``constraints/csb_slice.shift.sdc``
     - 1,610
     - ``5d76eab868cd2c449b9c5d2002fffb33e5ae468d52d42776bb11f419a23ee4a0``; same as V2
   * - ``build/emuwren_csb/6_final/final.gds``
     - 80,307,842
     - ``3323a29a6c1eae78da94e443e165f88afb396a3600ac95efeefbdbbdd626647b``; V2: ``4bcf57f9f8e9aa7a...``
   * - ``build/flat/emuwren_csb.v``
     - 6,658,658
     - ``f4c0487b1ccccd58848d717b29e86e00fbf5ea895fc22acd43aaefde9f868052``; V2: ``75014f0d4fdc2e4c...``
   * - ``build/flat/emuwren_csb.spef``
     - 48,310,238
     - ``bef43da795bf1770b74eb43f6051bcb049e35f31a3320a8790db314156f01d13``; V2: ``278541419a21f9ff...``
   * - ``constraints/emuwren_csb.func.sdc``
     - 5,101
     - ``fb033ea6e4582bde2592b4c70e9688e28acb37c1cbab255b8c88adcdadc118c9``; same as V2
   * - ``constraints/emuwren_csb.shift.sdc``
     - 3,784
     - ``b5f8c7213e4fcbdb4ecfa0c90ccf5dafa45f71a7ee1a8d97462d2c884b0d3f26``; same as V2
   * - ``pins/emuwren_csb.south.txt``
     - 9,950
     - ``dd16006b9f396532b1e209a5f640302209fedbf1eb9c310f9852a907dbf2a863``; same as V2

The slice's figures move by the ECO alone: the same 14 buffers on the same 27 nets, but only those nets
and two others routed, so every other wire, the clock's included, is that of the detailed route. Setup at
SS is 3.0 ps lower (V2's full reroute happened to gain 3.0 ps on the path ``i_message[22]`` to
``record[24]``, which the ECO does not touch; before the ECO both read +70.7 ps), and hold at FF 1.8 ps
higher. The top differs from its placement on (above).

Against the aims of the ECO work
--------------------------------

- The slice's ECO keeps its wires: 2 nets besides the 27 changed ones got new wires, and the untouched
  endpoints moved by at most 4.0 ps. It took 28 minutes against the aim of 15.
- The top's fix round still reroutes every net (E1, E3), and the reroute left 22 untouched endpoints
  under the round's margins (V2: nine), all met: the aim is not met.
