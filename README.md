# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb routed (V3)](runs/v3_emuwren_csb_routed.png)

**Release 1.0 is made at db01c0a (V2). Release 1.1 is built (V3 at f63e914) but not yet released.**
`make -j4 release` in a clean clone of f63e914 with an empty build folder ran for 4 h 00 min 38 s (run
V3, [runs/v3_release_run.rst](runs/v3_release_run.rst)): both levels were built from RTL to GDS, the
slice `csb_slice` passes the sign-off command under its release bars (SIGNOFF PASS, 29 checks), flat
timing across both levels meets setup, hold, slew and capacitance in every mode and corner, and the credit
loop check and the project's own checks pass. The top `emuwren_csb` failed its release sign-off on one
item, the record check: its setup slack (+72.1 ps) lay 46.6 ps from the record of S11, a 1.0-era build,
against a bar of 23.5 ps; its other 29 checks passed. V3's figures are now the record (`signoff run
--record` at both levels, `runs/signoff.csv`, 1d45ba5), and with that record `signoff run --release` on
V3's build passes at both levels (SIGNOFF PASS, 29 and 30 checks). 1.1 is released when `make -j4
release` in a clean clone of the commit holding that record passes in one run; until then the hand-off is
1.0's ([doc/handoff.rst](doc/handoff.rst)).
The figures below are V3's unless another run is named; 1.0's are in the release notes
([doc/release_notes.rst](doc/release_notes.rst)).

Since 1.0 the flow has changed in three places, all in V3: the slice's hold ECO routes only the nets
that it changes and holds every other wire (E1, [runs/e1_kept_wire_eco.rst](runs/e1_kept_wire_eco.rst)):
in V3, 2 other nets got new wires and the stage took 28 minutes (1.0: every net rerouted, 1 h 31 min);
the slice's Liberty views give each input pin its slew limit, which the top's repair and sign-off read
(E2, [runs/e2_view_slew_limits.rst](runs/e2_view_slew_limits.rst)); and each level's final stage reports
the worst slew at its macros' input pins. The top's fix round still reroutes every net (E1, E3
[runs/e3_top_crossing_route.rst](runs/e3_top_crossing_route.rst)).

The RTL is frozen (F1), with one later change, a guard on three slice assertions until a reset has been
seen. The slice is built from synthesis with clock trees balanced across their gates, global routing with
hold repair and one hold ECO; the top is built on the slice's views with a denser M8 and M9 mesh, its tree
and routing beside the slice's ECO, and one fix round with repeater chains on every long wire into a slice
and sibling-aware hold buffers. The table says what each figure rests on.

## Targets and measured results

Flow figures (placement, tree, global route) rest on the flow's own extraction and the SRAMs'
typical-only timing view, so they are estimates; sign-off figures are the command's own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | slice +70.7 ps, top +72.1 ps, TNS 0 (sign-off); flat +70.7 ps | V3 |
| hold, every corner | met | slice +14.3 ps SS, +10.8 ps TT, +5.0 ps FF, in func and shift (sign-off); top +11.4 ps SS, +9.2 ps TT, +5.7 ps FF; flat +14.8 ps SS, +5.9 ps TT, **+0.4 ps FF** | V3 |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay; crossings pass at both levels | V3 |
| scan shift | 100 MHz | shift mode: slice setup +3.671 ns, top +5.275 ns (sign-off); the final slice's 8 chains (4,404 flops) and the final top's 40 chains (23,391 flops) shift (`make checks`) | V3 |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints; sign-off `sdc` passes | V3 |
| trace input delay | 470 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| credit and report output delay | 470 ps, 590 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| register port budget | 2.5 ns each way | in the constraints; top early `sdc` passes | CI at 17fa15e |
| modes | func and shift, full scan, clock gating | both modes signed at both levels; 8 chains per slice and 8 at the top | V3 |
| slice utilization | 52%, fixing the outline at RTL freeze | 52.1% (cells and SRAMs over the frozen core 114.912 x 149.580 um) | F1 |
| plain channel between slices | at most 12 um | 11.964 um (`make check-top-floorplan`) | V3 |
| SLVT share | at most 35% of cells | 0% (LVT only; `make ci-floorplan-check`) | CI |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.51%, top 1.24% VSS and 1.15% VDD (sign-off), worst near the slices' centres (drop maps of S8's layout, with the same figures, in `runs/`); SRAMs at 6 mW and 3 mW (estimate: SRAM power is the stated figure) | V3; S8 |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; port skew 17.3 ps at the slice, 22.7 ps at the top (limit 58.8); flat timing's worst slack across each group of slice ports in the V3 record | V3 |
| clock arrival spread | 60 ps within a level (closure aim) | slice 58.0 ps at SS over all 4,412 register and SRAM clock pins; top's registers **74.2 ps** (flat timing; sign-off's skew 74.6 ps); `u_slice2`'s clock pins 45 ps later than the other slices' | V3 |
| flat timing across both levels | every mode and corner | setup, hold, slew and capacitance met: setup +70.7 ps (SS), hold +0.4 ps (FF) (`make flat-timing`, estimate); the slices' worst input pin slew 92.4 ps at SS on `u_slice0/rst_n` (limit 320 ps) | V3 |
| credit loops | at most 5 cycles | 4 cycles at full rate; every longer loop has a cause from the bench (`make check-credit-loops`) | L1 at 3b0db43; V3 |
| throughput | at least 1990 messages per 1000 cycles | 1998 | V3 |
| cells per slice | about 24,000 (limit 48,000) | 17,435 at synthesis; 26,189 routed, of them 1,742 hold buffers from the tree and global route and 14 from the ECO | V3 |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,081 at synthesis; 31,375 routed, of them 2,802 hold buffers from the tree and 325 from the fix round, 84 repeaters and 1 clock buffer from the fix round | V3 |
| bench | every run passes | every run passes at both levels; gate-level 24 of 24 at both levels | V3 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 19 of 20; top 30 of 30, 18 of 20; the three survivors proved to change no port behaviour (`make check-mutant-proofs`) | V3, M3 |
| coverage | 90% of lines and branches | slice 100% of lines, 98.2% of branches; top 99.7% and 98.8%; in CI at the top | V3, CI |
| slice GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations; clock slew 37.3 ps at TT | V3 |
| top GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations; data slew met; clock slew 36.9 ps at TT | V3 |
| power | reported | slice 54.74 mW; top with its slices 226.73 mW, on the workload at TT (estimate: SRAM power is the stated figure) | V3 |
| release bars | `signoff run --release` passes at both levels | 1.0: both SIGNOFF PASS in one `make -j4 release` from a clean clone (V2 at db01c0a, 4 h 14 min 54 s). V3: slice SIGNOFF PASS (29 checks); top SIGNOFF FAIL on the record check alone; with V3's record (1d45ba5), both SIGNOFF PASS on V3's build (slice 29 checks, top 30), not in a release run | V2; V3 |

Runs are recorded in [runs/](runs/README.rst). The sign-off record, `runs/signoff.csv`, holds V3's
figures at both levels, written by `signoff run --record` on V3's build. Until V3, it held those of S7
(slice) and S11 (top), which V2's record check passed and V3's top failed (setup 46.6 ps from S11's, bar
23.5 ps). Open items are in `signoff/pending`: its three rows are the project's own (the incremental ECO
and the two missed closure aims below, with V3's figures), which the sign-off command does not judge; a
`--release` run with such a row passes (V2).

## Closed and open

Closed: release 1.0 (V2 at db01c0a: `make -j4 release` from a clean clone with an empty build folder, in
one run, both levels SIGNOFF PASS under the release bars, flat timing met, the own checks passing, the
hand-off manifest written), the specification and interface, the review table, the reference model and
both Murphi models, the full-size RTL of both levels and its freeze (F1), the testbench with all twelve
runs passing, coverage and mutants (in CI and in sign-off), proofs that the three surviving mutants change
no port behaviour (M3), constraints for both modes at both levels, both levels from synthesis to GDS in
one flow, flat setup, hold, slew and capacitance in every mode and corner, the hand-off notes with the
release run's files and hashes, scan shift through every chain of both final layouts, the four-state reset
simulation, the channel width, south pin order and credit loop checks, floorplan, pin placement and the
ECO stages in Python on OpenDB. After 1.0: slew limits on the slice views' input pins that the top's repair
and sign-off read (E2), the slices' input pin slew read in the final stage (V3: 92.4 ps), a slice hold ECO
that keeps every wire it does not change (E1; in V3, 2 other nets rerouted, 28 minutes), V3's build of
both levels from a clean clone, and the sign-off record of V3's build.

Open:
- release 1.1 is not made: V3's `make -j4 release` stopped at the top's record check, which compared with
  a 1.0-era record. The record now holds V3's figures; a clean-clone `make -j4 release` of the commit that
  holds it, in one run (about 4 hours), is the step left. The hand-off notes give 1.0's files.
- the ECO stages: the slice's ECO keeps its wires but takes 28 minutes, against the aim of 15: four
  routes, each followed by the router's checker on the routed nets' tiles, where the misses against held
  wires moved by one or two nets a route. The top's fix round still reroutes every net (58 minutes in V3),
  and that reroute left 22 untouched endpoints under the round's margins (20 at FF, 2 at SS; V2: nine),
  all met: the aim of none is not met. Holding the other wires at the top left shorts on the new buffers'
  pins (E1); routing the nets over the new cells too ends, but the router's checker then finds 124
  corner spacing and end-of-line misses against held wires, and a route of the top takes 20 to 60
  minutes (E3).
- the top's registers spread over 74.2 ps at SS in V3, against the aim of 60 ps (V2: 66.7 ps); the top's
  tree delivers the clock to `u_slice2` 45 ps later than to the other slices, with a slew of 127.3 ps at
  its clock pin (V2: 80.5 ps).
- hold buffers: 1,756 in the slice against the aim of under 1,000, and 3,127 at the top against 2,000
  (V3; V2: 2,718). The port inputs' minimum delay of 0 and the SRAM view's 50 ps hold time need most of
  the slice's (T5); the top's tree put in 2,802 against V2's 2,404 on a placement that differs from its
  first repair on.
- the kit's clock gate has its one rising clock arc without a condition beside conditioned falling arcs,
  so OpenSTA passes no rising clock through a gate with scan_en at 1, and shift-mode timing on the kit's
  libraries leaves about 78% of the registers untimed. Flat timing reads a copy without that condition;
  the flow repairs only in func, and its own shift figures would miss the same registers.
- thin hold in flat timing: +0.4 ps at FF in V3 (V2: +3.0 ps), met, inside `u_slice2`
  (`u_regs.init_address[2]` to `u_state_pipe.x_message[21]`; the slice alone reads +5.0 ps at FF), whose
  clock pin the top drives at 127.3 ps of slew; the top's own sign-off reads +5.7 ps at FF (V2: +0.9 ps).

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`,
which it installs.

## Use

- `make test` runs the CI checks (`.ci/run`): the reference model tests, the own checks against their bad
  inputs, `signoff run --only lock,design,bench` at both levels with mutants at the top, the slice and the
  top through global placement, the floorplan and scan target check, and `signoff run --early` at both
  levels.
- `make slice-final slice-views` takes the slice to GDS and writes its LEF and one Liberty view per
  corner; `make top-final` does the same for the top. Each stage's thread count is fixed in
  `flow/settings.mk` (`NUM_THREADS` 14, the slice's ECO 8, the top's tree and routing 7, which run beside
  it), since routing results may depend on it; CI runs at 8. A stage restarts when the content of its inputs changes.
- `make signoff` rebuilds both levels, runs the sign-off command at each level, flat timing
  (`make flat-timing`), the credit loop check (`make check-credit-loops`) and `make checks` on both final
  databases. It takes hours (4 h 15 min under `make -j4 release` in V2, 4 h 01 min in V3), and runs under
  `make -j4`.
- `make release` runs `make signoff` with both sign-off runs under `--release`, where an open item fails,
  and then `make handoff`.
- `make netlists` writes the gate-level netlist and SPEF of each routed level to `build/flat/`, and
  `make handoff` lists every hand-off file with its size and SHA-256 in `build/handoff/manifest.txt`,
  failing on a missing one.
- `make model` runs the Murphi models and the reference model's tests (outside CI).
- `make check-mutant-proofs` runs the proofs that the surviving mutants change no port behaviour (about
  two minutes; in CI).
- `make checks` runs the project's own checks: scan shift through every chain of both levels (on the placed
  databases unless `CHECK_SLICE_DB` and `CHECK_TOP_DB` name others), the four-state reset simulation,
  channel widths and the south pin order.

## Layout

| folder | content |
|---|---|
| `doc/` | specification, interface specification, design review table |
| `rtl/` | `common/` wrappers and package, `slice/` the partition, `top/` the top level |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `pins/` | flow stages, settings, make fragments and the south-edge pin order |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their cases |
| `runs/` | run table, run records and layout pictures |
