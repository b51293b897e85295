# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb routed (T4)](runs/emuwren_csb_routed.png)

The design is **not signed off**. The RTL is frozen (F1). The slice is routed to GDS, repaired for hold by
a scripted ECO on its routed database (R3), and its full sign-off run is **SIGNOFF PASS** (S3). The top is
routed to GDS with its own hold ECO (T4); its full sign-off run (S5) passes DRC, LVS, setup, crossings,
clocks, power and the bench, and fails on three items that stand in `signoff/pending`: hold at SS by
0.7 ps on one endpoint, IR drop (2.28% against 2.0%), and the gate-level simulation, where a slice
assertion fires before the reset reaches the slice. Flat timing across both levels meets setup and hold in
every mode and corner, and the routed top's 40 scan chains shift. The table says what each figure rests on.

## Targets and measured results

Flow figures (placement, tree, global route) rest on the flow's own extraction and the SRAMs'
typical-only timing view, so they are estimates; sign-off figures are the command's own (S3).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | slice +66.9 ps, TNS 0 (sign-off); top +107.0 ps, TNS 0 (sign-off); flat across both levels +66.9 ps | S3 at fc05d38; S5 at dfe4625 |
| hold, every corner | met | slice +9.3 ps SS, +11.5 ps TT, +4.1 ps FF, in func and shift (sign-off); top **-0.7 ps at SS** on one endpoint, +4.1 ps TT, +1.8 ps FF (sign-off, pending); flat +10.5 SS, +10.2 TT, +4.1 FF | S3; S5 |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay; slice crossings pass | S2 |
| scan shift | 100 MHz | shift mode: slice setup +3.712 ns, top +5.297 ns, hold as in func (sign-off); the routed top's 40 chains shift through all 23,391 flops (`make check-scan-top`) | S3, S5 |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints; sign-off `sdc` passes | S3 |
| trace input delay | 470 ps | in the constraints; top early `sdc` passes | f1f31f7 |
| credit and report output delay | 470 ps, 590 ps | in the constraints; top early `sdc` passes | f1f31f7 |
| register port budget | 2.5 ns each way | in the constraints; top early `sdc` passes | f1f31f7 |
| modes | func and shift, full scan, clock gating | both modes signed at the slice and run at the top; 8 chains per slice and 8 at the top, all 40 shifting on the routed databases | S3, S5 |
| slice utilization | 52%, fixing the outline at RTL freeze | 52.1% (cells and SRAMs over the frozen core 114.912 x 149.580 um) | F1 |
| plain channel between slices | at most 12 um | 11.964 um (`make check-top-floorplan`) | T3, same floorplan in T4 |
| SLVT share | at most 35% of cells | 0% (LVT only; `make ci-floorplan-check`) | CI |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.40% VDD, 0.41% VSS; top **2.16% VDD, 2.28% VSS** (pending) with 6 mW and 3 mW per SRAM (estimate: SRAM power is the stated figure) | S3; S5 |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; slice port skew 24.5 ps (limit 58.8) | S3 |
| flat timing across both levels | every mode and corner | met: setup +66.9 ps, hold +4.1 ps at worst (FF), both modes and three corners; clock skew across all 23,331 clock pins 92.9 ps at SS (`make flat-timing`, estimate) | S5 |
| credit loops | at most 5 cycles | 4 cycles on both message channels at full rate (`make check-credit-loops`) | a6bd45f |
| throughput | at least 1990 messages per 1000 cycles | 1998 | S3 |
| cells per slice | about 24,000 (limit 48,000) | 17,484 at synthesis; 29,863 routed, of them 5,311 hold buffers | S3, R3 |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,081 at synthesis; 36,974 placed, of them about 9,100 hold buffers from the tree, global route and ECO stages | S5, T4 |
| bench | every run passes | every run passes at both levels (sign-off bench check 15 of 15 items at the slice, 16 of 16 at the top); gate-level 24 of 24 at the slice, **0 of 24 at the top** (pending) | S3, S5 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 19 of 20; top 30 of 30, 18 of 20 | M2 |
| coverage | 90% of lines and branches | slice 100% of lines, 99.4% of branches; top 99.7% and 99.4%; in CI at the top | S3, S5, CI |
| slice GDS, DRC, LVS | clean | 0 DRC markers judged of 258 rules, LVS clean, 0 router violations | S3, R3 |
| top GDS, DRC, LVS | clean | 0 DRC markers judged of 258 rules, LVS clean (38,308 nets), 0 router violations | S5, T4 |
| power | reported | slice 54.5 mW, top with its slices 225.5 mW, on the workload at TT (estimate: SRAM power is the stated figure) | S3, S5 |

Runs are recorded in [runs/](runs/README.rst); sign-off figures are in `runs/signoff.csv`, and open
items in `signoff/pending`.

## Closed and open

Closed: the specification and interface, the review table, the reference model and both Murphi models,
the full-size RTL of both levels and its freeze (F1), the testbench with all twelve runs passing, coverage
and mutants (in CI), constraints for both modes at both levels, the slice from synthesis to GDS with its
hold ECO and a SIGNOFF PASS run (R3, S3), the top from synthesis to GDS with its hold ECO (T4) and its full
sign-off run (S5: DRC, LVS, setup, crossings, clocks and power pass), flat timing across both levels in
every mode and corner, the scan shift simulation of both routed levels through every chain, the four-state
reset simulation, the channel width, south pin order and credit loop checks.

Open:
- the slice was rebuilt from synthesis with balanced clock trees (T5: 58.1 ps arrival spread at SS over
  every register and SRAM clock pin, 1,742 hold buffers from the tree and global route and 17 from two
  ECO rounds, routed setup +79.7 ps and hold +3.8 ps at FF, flow figures). Its sign-off run S6 fails
  routing, drc and lvs for a cause not yet read; the table below still gives S3's figures. The top has
  not been rebuilt on the new slice, so its figures are T4 and S5.
- the top's hold at SS: -0.7 ps on one endpoint (`u_slice3/rp_data[66]` to the report merger), which the
  ECO's full reroute moved from above its 5 ps margin; flat timing reads +10.5 ps there. A second ECO round
  is the fix.
- the top's IR drop: 2.28% VSS and 2.16% VDD against 2.0%, at the middle of the west slices. The M7 straps
  over the slices (10.8 um pitch) are the next thing to densify, with a rebuild of the top.
- the top's gate-level simulation fails 24 of 24: the slice queue's assertion fires at the first clock
  edges, before the reset reaches the slice through `slice_rst_n`, a register without reset. With
  assertions switched off at run time the same build passed 48 of 48 runs (a probe, not a sign-off
  figure). The fix is a guard on the assertion, an RTL change after freeze that restarts the slice.
- three surviving mutants (M2). The interface specification now fixes the register acknowledge latency
  and the bench checks it on its accesses, which catches the two that only moved `reg_ack`. `ready_seen`
  stuck in the register port's request-state refusal is proved equal at the port's outputs by an
  unbounded proof (`formal/`), under the specification's minimum core reset length. The slice's `w_write`
  stuck at 1 has a bounded proof only. The top's `pipe_empty` with stage I taken as empty rests on the
  reasoning in M1, with no test or proof.
- credit loops in the workload's random-line phase: about 92% take 5 cycles and a few 6 or 7, while the
  interface specification allows loops over four cycles only when channel 0 is throttled or a slice
  queue is full; `make check-credit-loops` judges the full-rate phase only (4 cycles) and prints the rest.
- the kit's clock gate has its one rising clock arc without a condition beside conditioned falling arcs,
  so OpenSTA passes no rising clock through a gate with scan_en at 1, and shift-mode timing on the kit's
  libraries leaves about 78% of the registers untimed. Flat timing reads a copy without that condition;
  the flow repairs only in func, and its own shift figures would miss the same registers.
- the top's tree stage adds about 9,000 hold buffers (T4), against slice clock pins reached some 270 ps
  before the top's registers at SS.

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
  corner; `make top-final` does the same for the top (`NUM_THREADS`, default 8, which placement results
  depend on). A stage restarts when the content of its inputs changes.
- `make signoff` rebuilds both levels, runs the sign-off command at each level, flat timing
  (`make flat-timing`), the credit loop check (`make check-credit-loops`) and `make checks`. It takes hours.
- `make model` runs the Murphi models and the reference model's tests (outside CI).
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
