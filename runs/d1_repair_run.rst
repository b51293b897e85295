D1 layout of the repaired design
================================

The repaired RTL (2a2c870: a sharer that answers a snoop with S stays a sharer, the age limit in force
applies to every open entry, no channel 0 credit is held while the checker is disabled, and the register
port reads the core reset through one ``clk_reg`` flop) changes both levels, so both were built again from
synthesis to GDS with the 1.1 flow. The build ran in a clean clone of a56be88 with the RTL of 2a2c870 copied in, the only input of
the flow that 2a2c870 changed (its crossing entry, which the sign-off reads, was copied too), with an
empty build folder: ``make -j4 top-final slice-final slice-views netlists flat-timing`` from 12:52:17 to
15:56:59 UTC (3 h 04 min 42 s), exit status 0, at the flow's pinned thread counts (14, the slice's ECO 8,
the top's tree and routing 7). The sign-off runs then read that build from clones of later commits, whose
changes after 2a2c870 touch the bench, the models, the checks and the documents but no input of the
flow: ``signoff run --record`` at each level (e7448cf), and ``make -j4 signoff`` in a clean clone of
1d7a7d0 with the build folder linked, which found every flow stage up to date and ran the sign-off
command at both levels, flat timing, the credit loop check and the project's own checks.

Stages
------

Times are those of each stage's files (UTC).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - stage
     - time
     - result
   * - synthesis, floorplan and placement of both levels
     - 12:52 to 12:59
     - slice 18,456 cells at synthesis (V3: 17,435; the age comparison of 24 entries adds most of the
       difference), top 18,162 (V3: 18,081), both 0.00% SLVT (``make check-vt-synth``)
   * - slice tree and global route
     - 12:56 to 13:03
     - 1,186 hold buffers at the tree and 117 at global routing (V3: 1,614 and 41); after repair setup
       +78.3 ps and hold +8.3 ps at SS, +4.9 ps at FF
   * - slice detailed route
     - 13:03 to 14:04
     - 7,402, 1,212, 781, 110, 25, 11, 8, 5, 5 and 0 violations; the router's own time 58 min 17 s
   * - slice ECO (8 threads, beside the top)
     - 14:04 to 15:24
     - 5 endpoints under the 5 ps margin (setup +76.5 ps, hold -1.0 ps at SS, +1.5 ps at FF), 5 buffers
       and 10 changed nets. The first route with every other wire held took 37 s and left 3 violations,
       end-of-line keep-out on M4 naming one routed net (``net2936``) and no held net, so the stage had no
       held net to route with it and routed every net again (7,381 to 0 violations in ten passes, 1 h 16
       min 52 s; 4,795 s for the stage's routing in all). After it setup +72.8 ps, hold +7.5 ps at SS and
       +5.0 ps at FF; the untouched endpoints within 30 ps of hold moved by at most -1.2 ps at SS and -2.3
       ps at FF
   * - slice final, GDS, views
     - 15:24 to 15:26
     - 26,376 cells; the SRAMs' worst input pin slew 88.2 ps (256x128) and 35.7 ps (128x64), limit 227 ps
   * - top tree (7 threads)
     - 14:04 to 14:06
     - 1,991 hold buffers (V3: 2,802) and 104 buffers for slew on 75 nets; after repair setup +97.8 ps and
       hold +9.6 ps at SS, +6.3 ps at FF (V3: +87.2, +10.9 and +6.5 ps)
   * - top global route and guides (7 threads)
     - 14:06 to 14:12
     - 37 buffers for slew on 21 nets; setup +86.5 ps at SS, hold -9.7 ps at FF
   * - top detailed route (7 threads)
     - 14:12 to 14:58
     - 12,207, 1,433, 821, 10, 1, 1 and 0 violations; the router's own time 43 min 31 s, peak 17.0 GB
   * - top fix round (14 threads)
     - 15:26 to 15:54
     - routed hold -6.1 ps at SS and -6.5 ps at FF, setup +93.4 ps at SS. 69 repeaters on slice pins over
       100 um from their drivers, 1 clock buffer (62.7 ps at ``u_dispatch.m1_valid[2]``), 282 endpoints
       under the margins (12 ps at SS, 8 ps at FF) with hold buffers; 322 buffers and 608 changed nets
       (V3: 410 cells, 742 nets); then every net rerouted, 12,185 to 0 violations in seven passes, 1,643 s
       (27 min 23 s; V3: 55 min 52 s). After it setup +94.2 ps at SS, hold +7.9 ps at SS and +1.5 ps at FF.
       Of the untouched endpoints within 30 ps of hold (350 at SS, 5,983 at FF), the reroute moved them by
       -11.6 to +14.6 ps at SS and -11.4 to +26.6 ps at FF; 38 endpoints are left under the round's
       margins (36 at FF, 2 at SS; V3: 22), all met, the worst ``u_report_merger.g_slice[2].g_entry[2].
       record[121]`` at +1.5 ps at FF
   * - top final, GDS, netlists, flat timing
     - 15:54 to 15:57
     - 30,484 cells (V3: 31,375); the slices' worst input pin slew 78.1 ps at SS, on ``u_slice2/scan_in[3]``
       (1,608 data input pins, 784 of them tied off; limit 320 ps; V3: 92.4 ps); the slices' clock pins at
       most 53.8 ps of slew (V3: 127.3 ps at ``u_slice2``)

The slice's ECO kept its wires in V3 and not here. Its one held route left three end-of-line misses on a
changed net alone, and the stage widens a route only by the held nets that a miss names, so with none to
add it fell back to routing every net. The ECO's aim of 15 minutes is not met in D1.

Sign-off
--------

``make -j4 signoff`` in a clean clone of 1d7a7d0, with the build folder linked and the clone's files dated
before the build, so that every stage was judged by its content stamps: 16:26:17 to 16:54:35 UTC (28 min
18 s), exit status 0. It ran the sign-off command at both levels (the slice at 4 cores, then the top), flat
timing's summary, the credit loop check, the SLVT share of both final levels and ``make checks``. Its end
lines (``build/signoff/*/report.json``, the make log):

::

    SIGNOFF PASS csb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emuwren_csb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat timing: 6 reports, 0 failures
    PASS vt_mix build/csb_slice/6_final/final.def: SLVT 0.00% of 26376 cells (limit 35%), 6 macros apart
    PASS vt_mix build/emuwren_csb/6_final/final.def: SLVT 0.00% of 30484 cells (limit 35%), 4 macros apart
    PASS credit loops: at most 5 cycles at full rate, every loop over four cycles with a cause, 0 failures
    PASS scan_shift csb_slice
    PASS scan_shift emuwren_csb
    PASS reset_x
    PASS top_floorplan

The record check compared each level with D1's own record, written before by ``signoff run --record`` on
the same build in a clone of e7448cf (both SIGNOFF PASS, 28 and 29 checks with the record check not
applicable). Between those runs and this one only the bench changed (0d72638, the age held at 255), so the
slice's mutant results differ: its record run left two age mutants alive (the age held at 254, and the
age wrapping past 255), which 0d72638 catches. A function run at the top on 2a2c870's bench had left a
third (an entry's age bit 7 stuck at 0), which 8a37ac6 catches. This run leaves one survivor at the
slice (the state write-back, 30 of 30 and 19 of 20 caught) and two at the top (``pipe_empty`` and the
register port's ``ready_seen``, 30 of 30 and 18 of 20), each proved to change no port behaviour (``make
check-mutant-proofs``).

Sign-off figures: slice setup +72.8 / +226.8 / +266.3 ps and hold +14.2 / +9.7 / +5.2 ps at SS / TT /
FF, shift setup +3.671 ns, clock skew 56.5 ps, port skew 19.7 ps, IR drop 0.50%, 54.50 mW; top setup +94.2
/ +289.5 / +338.2 ps and hold +7.9 / +5.3 / +1.5 ps, shift setup +5.299 ns, clock skew 68.5 ps, port skew
39.3 ps, IR drop 1.23% (VSS) and 1.15% (VDD), 225.25 mW (power and IR are estimates: SRAM power is the
stated figure). Scan shift: the slice's 8 chains of 4,404 flops and the top's 40 chains of 23,392 flops.
The top's worst setup path at SS is the discard counter's carry chain, as in V3
(``u_data_ingress.discard_counted`` to ``u_core_regs.data_discard_count[31]``), and its worst hold at SS
and FF is from ``u_slice2/rp_data[121]`` to ``u_report_merger.g_slice[2].g_entry[2].record[121]``, which
the fix round's reroute moved from +12.5 to +1.5 ps at FF; it is read through the slice's Liberty view,
and flat timing gives the report port group +36.5 ps at FF.

.. figure:: d1_emuwren_csb_routed.png

   The routed top of D1.

.. figure:: d1_csb_slice_routed.png

   The routed slice of D1.

Flat timing
-----------

``build/flat/summary.txt`` (estimate: the SRAMs' timing view is typical only), in ps:

::

    report        setup WNS   setup TNS   hold WNS    hold TNS
    func_SS            72.8         0.0       15.2         0.0
    func_TT           301.6         0.0        9.3         0.0
    func_FF           351.9         0.0        5.2         0.0
    shift_SS         5223.0         0.0       15.2         0.0
    shift_TT         5361.9         0.0        9.3         0.0
    shift_FF         5445.5         0.0        5.2         0.0

No pin is over a Liberty slew or capacitance limit. At SS the top's own registers are clocked 488.3 to
559.4 ps after the clock pin (spread 71.2 ps; V3: 74.2 ps; aim 60 ps), each slice's over 56.5 ps, and the
four slices' means lie within 9.2 ps of each other (518.4 to 527.6 ps; V3: ``u_slice2`` 45 ps after the
others). Over all 23,331 register and SRAM clock pins the spread is 76.1 ps.

Flat timing's worst slack across each group of slice ports, over the four instances, in the functional
mode (ps):

::

    report       slice ports       setup     hold  (ps, worst over the four instances)
    func_SS      data              523.8     91.5
    func_SS      report            538.6     60.9
    func_SS      reset             638.2    208.0
    func_SS      queue_credit      670.6    158.2
    func_SS      release_count     588.9    201.2
    func_SS      message           634.6     80.5
    func_SS      register_bus      266.4     84.1
    func_SS      scan               none    204.8
    func_FF      data              785.8     39.1
    func_FF      report            781.1     36.5
    func_FF      reset             873.8    103.0
    func_FF      queue_credit      854.2     95.2
    func_FF      release_count     796.9    113.6
    func_FF      message           838.8     25.5
    func_FF      register_bus      564.6     44.8
    func_FF      scan               none    137.5

Against V3
----------

.. list-table:: V3 (f63e914, the 1.1 flow on the RTL of 1.0) and D1, sign-off figures unless named
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - V3
     - D1
   * - slice setup at SS / TT / FF (func)
     - +70.7 / +234.9 / +278.2 ps
     - +72.8 / +226.8 / +266.3 ps
   * - slice hold at SS / TT / FF (func and shift)
     - +14.3 / +10.8 / +5.0 ps
     - +14.2 / +9.7 / +5.2 ps
   * - top setup at SS / TT / FF (func)
     - +72.1 / +400.6 / +488.5 ps
     - +94.2 / +289.5 / +338.2 ps
   * - top hold at SS / TT / FF (func and shift)
     - +11.4 / +9.2 / +5.7 ps
     - +7.9 / +5.3 / +1.5 ps
   * - setup in shift at SS, slice and top
     - +3.671 ns, +5.275 ns
     - +3.671 ns, +5.299 ns
   * - flat timing: setup at SS, hold at SS / TT / FF
     - +70.7 ps, +14.8 / +5.9 / +0.4 ps
     - +72.8 ps, +15.2 / +9.3 / +5.2 ps
   * - cells at synthesis, slice and top
     - 17,435 and 18,081
     - 18,456 and 18,162
   * - cells placed, slice and top
     - 26,189 and 31,375
     - 26,376 and 30,484
   * - hold buffers, slice (tree, global route, ECO)
     - 1,614, 41, 14
     - 1,186, 117, 5
   * - hold buffers, top (tree, fix round)
     - 2,802, 325
     - 1,991, 252
   * - slice ECO: changed nets, other nets with new wires, stage time
     - 27; 2; 28 min
     - 10; 13,680 (every net routed again); 1 h 20 min
   * - top fix round: cells, changed nets, stage time, endpoints left under its margins
     - 410, 742, 58 min, 22
     - 322, 608, 28 min, 38
   * - top register arrival spread at SS (flat), slice's
     - 74.2 ps, 58.0 ps
     - 71.2 ps, 56.5 ps
   * - slices' clock pin slew, worst slice input pin slew at SS
     - 127.3 ps (``u_slice2``), 92.4 ps
     - 53.8 ps, 78.1 ps
   * - port skew, slice and top (limit 58.8 ps)
     - 17.3 ps, 22.7 ps
     - 19.7 ps, 39.3 ps
   * - IR drop, slice and top
     - 0.51%, 1.24%
     - 0.50%, 1.23%
   * - power at TT, slice and top with its slices (estimate)
     - 54.74 mW, 226.73 mW
     - 54.50 mW, 225.25 mW
   * - build time
     - 4 h 00 min 38 s (with the release sign-off)
     - 3 h 04 min 42 s (without sign-off)

What was not run or is left
---------------------------

- No ``make release`` was run on D1, and no ``--release`` sign-off.
- The slice's ECO routed every net again (above), and the top's fix round reroutes every net by design; the
  fix round left 38 endpoints under its own margins, all met.
- The top's register arrival spread (71.2 ps) is over the aim of 60 ps. The slice's hold buffers (1,308)
  are over the aim of 1,000, and the top's (1,991 from the tree and 252 from the fix round, 2,243 in all)
  over the aim of 2,000.
