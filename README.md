# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb routed (S11)](runs/emuwren_csb_routed.png)

**Release 1.0 is not made.** Both levels pass the sign-off command under its release bars (`signoff run
--release`, run S11): the slice `csb_slice` on the layout of R4 and the top `emuwren_csb`, with its four
slice instances, on the layout of S11 (fe7916b). Flat timing across both levels meets setup, hold, slew and
capacitance in every mode and corner (S11), and the project's own checks pass. What is missing for 1.0 is
the release run itself, `make release` from a clean checkout with an empty build folder, in one run. A first
attempt (V1, at 14 threads) built the slice and signed it off under the release bars with the record check
passing, and had not finished the top when the working session ended; the flow has been reordered since
(c268824) so that the whole run fits a session. The figures below are from the stage-by-stage builds
named beside them, at the commits named (sign-off record at 13f5034). Release notes are in
[doc/release_notes.rst](doc/release_notes.rst), the hand-off in [doc/handoff.rst](doc/handoff.rst).

The RTL is frozen (F1), with one later change, a guard on three slice assertions until a reset has been
seen. The slice was rebuilt from synthesis with clock trees balanced across their gates (T5, R4); the top
was rebuilt from its floorplan on that slice with a denser M8 and M9 mesh (T6), then went through its hold
ECO and a fix round with repeater chains on every long wire into a slice and sibling-aware hold buffers
(S11). The table says what each figure rests on.

## Targets and measured results

Flow figures (placement, tree, global route) rest on the flow's own extraction and the SRAMs'
typical-only timing view, so they are estimates; sign-off figures are the command's own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | slice +73.7 ps, top +118.7 ps, TNS 0 (sign-off); flat +73.7 ps | S7 at 17fa15e; S11 at fe7916b (sign-off at 13f5034) |
| hold, every corner | met | slice +14.1 ps SS, +10.5 ps TT, +3.2 ps FF, in func and shift (sign-off); top +6.9 ps SS, +8.4 ps TT, +5.1 ps FF; flat +13.0 ps SS, +8.2 ps TT, +2.8 ps FF | S7; S11 |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay; slice crossings pass | S7 |
| scan shift | 100 MHz | shift mode: slice setup +3.665 ns, top +5.219 ns (sign-off); the final slice's 8 chains (4,404 flops) and the final top's 40 chains (23,391 flops) shift (`make checks`) | S7; S11 |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints; sign-off `sdc` passes | S7 |
| trace input delay | 470 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| credit and report output delay | 470 ps, 590 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| register port budget | 2.5 ns each way | in the constraints; top early `sdc` passes | CI at 17fa15e |
| modes | func and shift, full scan, clock gating | both modes signed at the slice; 8 chains per slice and 8 at the top | S7 |
| slice utilization | 52%, fixing the outline at RTL freeze | 52.1% (cells and SRAMs over the frozen core 114.912 x 149.580 um) | F1 |
| plain channel between slices | at most 12 um | 11.964 um (`make check-top-floorplan`) | CI at 17fa15e |
| SLVT share | at most 35% of cells | 0% (LVT only; `make ci-floorplan-check`) | CI |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.51%, top 1.24% VSS and 1.15% VDD (sign-off), worst near the slices' centres (drop maps of S8's layout, with the same figures, in `runs/`); SRAMs at 6 mW and 3 mW (estimate: SRAM power is the stated figure) | S7; S11, S8 |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; port skew 17.6 ps at the slice, 25.2 ps at the top (limit 58.8); flat timing's worst slack across each group of slice ports in `runs/` | S7; S11 |
| clock arrival spread | 60 ps within a level (closure aim) | slice 59.1 ps at SS over all 4,412 register and SRAM clock pins; top's registers **66.6 ps**; the slices' registers 29.9 ps before to 50.0 ps after the top's mean (flat timing) | R4; S11 |
| flat timing across both levels | every mode and corner | setup, hold, slew and capacitance met: setup +73.7 ps (SS), hold +2.8 ps (FF); the slices' worst input pin slew 159.3 ps at SS (`make flat-timing`, estimate) | S11 |
| credit loops | at most 5 cycles | 4 cycles at full rate; every longer loop has a cause from the bench (`make check-credit-loops`) | L1 at 3b0db43; S11 |
| throughput | at least 1990 messages per 1000 cycles | 1998 | S7 |
| cells per slice | about 24,000 (limit 48,000) | 17,435 at synthesis; 26,189 routed, of them 1,742 hold buffers from the tree and global route and 14 from the ECO | S7, R4 |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,081 at synthesis; 30,910 routed, of them 2,404 hold buffers from the tree, 101 from the ECO and 231 from the fix round, and 190 repeaters | S11, T6 |
| bench | every run passes | every run passes at both levels; gate-level 24 of 24 at both levels | S7, S11 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 19 of 20; top 30 of 30, 18 of 20; the three survivors proved to change no port behaviour (`make check-mutant-proofs`) | S7, S11, M3 |
| coverage | 90% of lines and branches | slice 100% of lines, 98.2% of branches; top 99.7% and 98.8%; in CI at the top | S7, S11, CI |
| slice GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations | S7, R4 |
| top GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations; data slew met; clock slew 36.4 ps at TT | S11 |
| power | reported | slice 54.74 mW; top with its slices 226.59 mW, on the workload at TT (estimate: SRAM power is the stated figure) | S7, S11 |
| release bars | `signoff run --release` passes at both levels | slice SIGNOFF PASS (at e93717f), top SIGNOFF PASS (at 13f5034) | S11 |

Runs are recorded in [runs/](runs/README.rst); sign-off figures are in `runs/signoff.csv`, and open
items in `signoff/pending`. Its three rows are the project's own (the incremental ECO and the two missed
closure aims below), which the sign-off command does not judge: a `--release` run with such a row passes
(S11).

## Closed and open

Closed: the specification and interface, the review table, the reference model and both Murphi models,
the full-size RTL of both levels and its freeze (F1), the testbench with all twelve runs passing, coverage
and mutants (in CI), proofs that the three surviving mutants change no port behaviour (M3), constraints for
both modes at both levels, the slice rebuilt from synthesis to GDS with balanced trees and its hold ECO,
signed off (R4, S7), the top rebuilt on it to GDS (T6) with its hold ECO and fix round, signed off (S11),
both levels under the release bars (S11), flat setup, hold, slew and capacitance in every mode and corner
(S11), the hand-off notes and the manifest of the hand-off files, scan shift through every chain of both
final layouts, the four-state reset simulation, the channel width, south pin order and credit loop checks,
floorplan, pin placement and the ECO stages in Python on OpenDB.

Open:
- the top's own registers spread over 66.6 ps at SS, against the aim of 60 ps (S11); in S8, 90% of them lay
  within 48.7 ps, with the report merger's log entries 4 and 5 at the late end.
- hold buffers: 1,756 in the slice against the aim of under 1,000, and 2,736 at the top against 2,000. The
  port inputs' minimum delay of 0 and the SRAM view's 50 ps hold time need most of the slice's (T5).
- the ECO keeps no wires: each round reroutes every signal net in its guides. Four attempts at the slice
  to route only the changed nets left 370,158 to 818,313 violations part-way through the router's first
  pass, and the fourth, with the kept wires' patches intact, 507 after two passes (R4). A fifth, at the top
  with 25 changed nets, had 590 violations at 70% of the first pass after 35 minutes and was stopped (S10).
- the kit's clock gate has its one rising clock arc without a condition beside conditioned falling arcs,
  so OpenSTA passes no rising clock through a gate with scan_en at 1, and shift-mode timing on the kit's
  libraries leaves about 78% of the registers untimed. Flat timing reads a copy without that condition;
  the flow repairs only in func, and its own shift figures would miss the same registers.
- release 1.0: the release run, `make release` (the whole `make signoff` under `--release`, then `make
  handoff`) from a clean checkout with an empty build folder, has not been completed. At 8 threads the flow
  took about 8 h 40 min from synthesis to GDS (R4, T6, S11), longer with the sign-off runs than a working
  session on this machine. The first attempt, V1 at 6fb6449 (14 threads, the top's ECO folded into its fix
  round), had the slice signed off under the release bars 3 h 11 min after its start (SIGNOFF PASS, the
  record check passing) and the top routed at 3 h 45 min. Its one fix round (the ECO folded in) ended at 5 h
  01 min with a single hold miss, -10.8 ps at FF on the scan input of `u_report_merger.rp_credit[1]`, behind
  the clock buffer that the same round had put at that register; the round now gives every data input of
  such a register under 50 ps two to four hold buffers in series, which has not been through a reroute. V1
  was stopped during the top's sign-off at the end of the session. The flow now runs the top's tree and
  routing on the views of the slice before its ECO, beside that ECO (c268824); it has not been run from an
  empty build folder to the end. The figures above are from the 8-thread flow. The SHA-256 in the hand-off
  notes are those of the builds of R4 and S11, not of a release run.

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
  databases. It takes hours, and runs under `make -j4`.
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
