V1 first attempt at the release run
===================================

``make -j4 release`` in a clean clone with an empty build folder, on this machine (15 cores, 48 GB), with
the lock beside the clone as the sign-off command expects. The flow was that of f6cb86e: every stage at 14
threads, the slice's hold repair at global routing to 14 ps (``SLICE_ROUTE_HOLD_MARGIN``) so that its ECO
would find nothing, and the top's hold ECO folded into its fix round (one reroute, two buffers in series
under 0 ps). At 8 threads the same stages had taken about 8 h 40 min from synthesis to GDS (R4, T6, S11).

The first start, at f6cb86e, failed after 2 min 22 s: ``make checks``, a prerequisite of ``make signoff``,
names no database as a prerequisite, and under ``make -j4`` the scan shift check started before placement
and found no ``scan_chains.txt``. 6fb6449 gives ``make signoff`` a target of its own for the checks, which
waits for both final databases and reads them, as the sign-off runs of S8 to S11 did by hand. The run below
started again at 6fb6449, at 05:57:19 UTC.

Stages
------

Times are those of each stage's log files (UTC, start to end).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - stage
     - time
     - result
   * - synthesis, floorplan and placement of both levels, slice LEF and placed views
     - 05:57 to 06:07
     - the slice's global route read before repair equals R4's (setup +70.4 ps at SS, hold +7.2 ps at SS
       and -7.6 ps at FF), so placement and the tree came out as at 8 threads
   * - slice tree
     - 06:01 to 06:09
     - beside a CI run and the top's placement
   * - slice global route
     - 06:09 to 06:17
     - 600 hold buffers at the 14 ps margin (R4: 41 at 8 ps); hold +14.0 ps after repair
   * - slice guides and detailed route
     - 06:17 to 07:21
     - 7,348, 1,110, 797, 48 and then 0 violations; the router's own time 58 min 30 s, 6 h 27 min of CPU
       (6.6 of 14 threads busy on average)
   * - slice ECO
     - 07:21 to 08:20
     - routed hold -1.7 ps at SS (``u_data_path.d0_tag[22]``) and +2.1 ps at FF; 4 endpoints under the
       5 ps margin, 4 buffers, every net rerouted (55 min, 6 h 47 min of CPU); after it setup +52.9 ps and
       hold +5.3 ps at SS, +8.3 ps at FF
   * - slice final, GDS, views
     - 08:20 to 08:22
     - 26,738 cells; clock arrival at SS 261.2 to 322.5 ps over the 4,412 register and SRAM clock pins,
       spread 61.4 ps (aim 60; R4 59.1 ps)
   * - slice sign-off under the release bars (4 cores)
     - 08:22 to 09:08
     - **SIGNOFF PASS**, 29 checks, the record check passing on all 16 figures
   * - top tree
     - 08:22 to 08:26
     - 2,394 hold buffers; after repair setup +123.6 ps and hold +17.8 ps at SS, hold +6.3 ps at FF
   * - top global route and guides
     - 08:26 to 08:38
     - 49 buffers for slew; before repair setup +102.8 ps at SS, hold -7.0 ps at FF
   * - top detailed route
     - 08:38 to 09:42
     - 12,533, 1,506, 968, 14, 2, 2 and 0 violations; the router's own time 61 min, 11 h 00 min of CPU
       (10.8 of 14 threads busy; T6 at 8 threads: 80 min)
   * - top fix round (ECO and fix round in one)
     - 09:42 to 10:58
     - routed hold +1.5 ps at SS and -9.7 ps at FF, setup +114.6 ps at SS; 113 nets chained with 188
       repeaters (76 slice pins over 100 um from their drivers, 37 pins over 300 ps), 1 clock buffer, 348
       endpoints under the margins in 317 groups with 334 hold buffers, 17 of them second buffers in
       series; 523 cells and 914 changed nets (T6 and S11 together: 101 + 422 cells); then every net
       rerouted, 12,756 to 0 violations. After it: setup +114.8 ps at SS and +331.3 ps at FF, hold +2.8 ps
       at SS and **-10.8 ps at FF** on the scan input of ``u_report_merger.rp_credit[1]``, whose clock
       pin had got the clock buffer; the next worst endpoint at FF was +1.9 ps, and no data pin was over
       300 ps

The slice against the README
----------------------------

The slice of V1 differs from that of R4, which the README's slice figures come from, by the 14 ps hold
margin at global routing and the thread count. Sign-off's figures (func):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - V1
     - R4, S7 and S11
   * - setup at SS
     - +52.9 ps (``d2_observed[217]`` to ``record[76]``)
     - +73.7 ps
   * - hold at SS / TT / FF
     - +13.0 / +12.9 / +8.8 ps
     - +14.1 / +10.5 / +3.2 ps
   * - setup in shift at SS
     - +3.612 ns
     - +3.665 ns
   * - port skew at SS, clock slew at TT
     - 17.4 ps, 38.1 ps
     - 17.6 ps, not recorded
   * - placed cells, cell area
     - 26,738, 4,069.2 um2
     - 26,189, 4,012.9 um2
   * - hold buffers
     - 2,305: 2,301 from the tree and global route, 4 from the ECO
     - 1,756: 1,742 and 14
   * - wire, vias
     - 192,807 um, 260,309
     - 191,779 um, 257,772
   * - IR drop, power at TT
     - 0.51%, 54.75 mW (estimate: SRAM power is the stated figure)
     - 0.51%, 54.74 mW
   * - bench, gate-level, coverage, mutants
     - every run, 24 of 24, 100% and 98.2%, 30 of 30 and 19 of 20
     - the same

Every difference comes from the 600 hold buffers of the 14 ps margin: setup at SS lost 20.8 ps on a path
that gained them, hold at FF gained 5.6 ps, and the cells and their area grew by 2.1% and 1.4%. The
record check passed on all 16 figures (setup within 23.5 ps of the record, the rest within 2%). The wider
margin did not do what it was for: routing still took ``d0_tag[22]`` from above 14 ps at global routing to
-1.7 ps at SS, and the ECO rerouted every net.

What V1 shows for the flow
--------------------------

- Placement and the trees are the same at 14 threads as at 8, and the router gains little from the extra
  threads: the slice's first route took 58 min at 14 against 68 min at 8, with 6.6 threads busy on
  average. Two routers side by side use the machine better than one after the other.
- A wider hold margin at global routing costs setup and buffers and does not spare the slice's ECO.

So c268824 drops the 14 ps margin (the slice returns to R4's settings) and runs the top's tree, global
route and detailed route beside the slice's ECO, at 7 and 8 threads, on views of the slice written from its
routed database before the ECO (``build/csb_slice/5_route/views/``); the fix round and later stages read
the final views. On V1's slice those early views give a mean clock arrival of 286.5 ps against 286.7 ps for
the final slice, which is what the top's tree balances against (spread 59.6 against 61.4 ps: the ECO's
reroute moved the slice's own clock arrivals by up to 1.8 ps). The change was checked by building the
early views from V1's routed slice and by a dry run of ``make release`` for the order of the stages; it
has not been run from an empty build folder.

The top's fix round
-------------------

The one round did the work of the ECO and the old fix round with as many cells (523 against 101 and 422 in
T6 and S11), and left one hold miss: ``u_report_merger.rp_credit[1]``, whose clock pin was over the 50 ps
clock slew target (69.2 ps at SS) and got a BUFx4 beside it. Its scan input was above the round's margins
when the targets were read, with the new buffer in place but not yet routed, and ended at -10.8 ps at FF once
the buffer and its wire delayed the register's clock. In S11 the same register got the same buffer and its
scan input ended at +5.8 ps. Read again on V1's routed top with the clock buffer in place, that scan input
is at +23.3 ps, so the unrouted buffer hid about 34 ps. The round now takes every data input of a register
that gets a clock buffer and is under 50 ps as read (``ECO_FIX_CLOCK_BUFFER_HOLD``) as a target, with one
hold buffer in series for every 10 ps under it, two to four (flow/eco_fix.py): three for that scan input,
about 30 ps at FF. That change was run on V1's routed top up to the insertion of its buffers, in a session
of its own: three buffers went before that scan input, the register's D input (+114.8 ps) got none, and the
round placed 526 cells in all; it has not been through a reroute.

The run went on into sign-off. Flat timing (``make flat-timing``, estimate) failed on that endpoint alone:

::

    report        setup WNS   setup TNS   hold WNS    hold TNS  (ps)
    func_SS            52.9         0.0        5.3         0.0
    func_TT           270.5         0.0        2.0         0.0
    func_FF           330.4         0.0      -10.1       -10.1
    shift_SS         5181.1         0.0        5.3         0.0
    shift_TT         5320.8         0.0        2.0         0.0
    shift_FF         5406.4         0.0      -10.1       -10.1

The top's own registers spread over 79.4 ps at SS in flat timing (S11: 66.6 ps; aim 60 ps), each slice's over
61.4 ps. The top's sign-off run reported its slack check failing on 2 of 36 items before V1 was stopped at the
end of the session, during that run. V1 leaves no layout to hand over.
