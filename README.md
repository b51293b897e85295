# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb after placement](runs/emuwren_csb_place.png)

The design is **not signed off**. The RTL is frozen (F1). The slice is routed to GDS, repaired for hold by
a scripted ECO on its routed database (R3), and its full sign-off run is **SIGNOFF PASS** (S3). The top's
detailed routing does not converge: T3, with the west pins now clear of the M6 straps, still stalled at 10
to 16 shorts on M6 for about 50 iterations and was stopped, so the top's GDS, its full sign-off run, flat
timing and the routed top's scan shift check are open. The table says what each figure rests on.

## Targets and measured results

Flow figures (placement, tree, global route) rest on the flow's own extraction and the SRAMs'
typical-only timing view, so they are estimates; sign-off figures are the command's own (S3).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | slice +66.9 ps, TNS 0 (sign-off); top +133.1 ps after global route and repair (flow, estimate) | S3 at fc05d38; T3 at fc05d38 |
| hold, every corner | met | slice +9.3 ps SS, +11.5 ps TT, +4.1 ps FF, in func and shift (sign-off); top +8.2 ps FF after global route and repair (flow, estimate) | S3; T3 |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay; slice crossings pass | S2 |
| scan shift | 100 MHz | slice shift mode: setup +3.712 ns, hold as in func (sign-off) | S3 |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints; sign-off `sdc` passes | S3 |
| trace input delay | 470 ps | in the constraints; top early `sdc` passes | f1f31f7 |
| credit and report output delay | 470 ps, 590 ps | in the constraints; top early `sdc` passes | f1f31f7 |
| register port budget | 2.5 ns each way | in the constraints; top early `sdc` passes | f1f31f7 |
| modes | func and shift, full scan, clock gating | both modes signed at the slice; 8 chains per slice and 8 at the top; slice chains shift through all 4,404 flops of the routed slice | S3, R3 |
| slice utilization | 52%, fixing the outline at RTL freeze | 52.1% (cells and SRAMs over the frozen core 114.912 x 149.580 um) | F1 |
| plain channel between slices | at most 12 um | 11.964 um (`make check-top-floorplan`) | T3 |
| SLVT share | at most 35% of cells | 0% (LVT only; `make ci-floorplan-check`) | CI |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.40% VDD, 0.41% VSS with 6 mW and 3 mW per SRAM (estimate: SRAM power is the stated figure); top not run | S3 |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; slice port skew 24.5 ps (limit 58.8) | S3 |
| flat timing across both levels | every mode and corner | not run: needs the routed top (`make flat-timing` is written) | T3 |
| credit loops | at most 5 cycles | 4 cycles on both message channels at full rate (`make check-credit-loops`) | a6bd45f |
| throughput | at least 1990 messages per 1000 cycles | 1998 | S3 |
| cells per slice | about 24,000 (limit 48,000) | 17,484 at synthesis; 29,863 routed, of them 5,311 hold buffers | S3, R3 |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,085 at synthesis; 8,744 hold buffers added by the tree and global route stages | P3, T3 |
| bench | every run passes | every run passes at both levels (sign-off bench check 15 of 15 items and gate-level 24 of 24 at the slice) | S3, CI |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 18 of 20 (S3 repeated at 9492575); top 29 of 30, 18 of 20 | S3, CI |
| coverage | 90% of lines and branches | slice 100% of lines, 99.4% of branches; in CI at the top | S3, CI |
| slice GDS, DRC, LVS | clean | 0 DRC markers judged of 258 rules, LVS clean, 0 router violations | S3, R3 |
| top GDS, DRC, LVS | clean | not reached: detailed routing stopped at 10 to 16 M6 shorts after about 50 iterations | T3 |
| power | reported | slice 54.5 mW on the workload at TT (estimate: SRAM power is the stated figure) | S3 |

Runs are recorded in [runs/](runs/README.rst); sign-off figures are in `runs/signoff.csv`, and open
items in `signoff/pending`.

## Closed and open

Closed: the specification and interface, the review table, the reference model and both Murphi models,
the full-size RTL of both levels and its freeze (F1), the testbench with all twelve runs passing, coverage
and mutants (in CI), constraints for both modes at both levels, the slice from synthesis to GDS with its
hold ECO and a SIGNOFF PASS run (R3, S3), the top through placement and its clock tree, the scan shift
simulation of the routed slice through every chain, the four-state reset simulation, the channel width,
south pin order and credit loop checks.

Open:
- five surviving mutants. Two change only how soon `reg_ack` comes (the slice's `CLEAR` constant in its
  initialization acknowledge, and the top's `core_ack` raised in the first SEND cycle), which the interface
  specification does not fix; no latency check was added. Three change no port behaviour, by the reasoning
  in S3 and the bench's probes: the slice's `w_write` stuck at 1 (it writes back unchanged state), the
  top's `pipe_empty` with stage I taken as empty (init is sent only with every queue credit back), and
  `ready_seen` stuck in the register port's refusal (the reset's own level refuses first). None was proved
  equivalent by a tool.
- the top's detailed routing (T2 and T3 stall at 10 to 37 violations, the last ones all M6 shorts whose
  place the router reports only at its end), GDS, full sign-off run, and its IR drop;
- flat timing of both levels (`make flat-timing`, written and tested on an earlier routed slice);
- the scan shift simulation of the routed top;
- credit loops in the workload's random-line phase: about 92% take 5 cycles and a few 6 or 7, while the
  interface specification allows loops over four cycles only when channel 0 is throttled or a slice
  queue is full; `make check-credit-loops` judges the full-rate phase only (4 cycles) and prints the rest.
- the kit's clock gate has its one rising clock arc without a condition beside conditioned falling arcs,
  so OpenSTA passes no rising clock through a gate with scan_en at 1, and shift-mode timing on the kit's
  libraries leaves about 78% of the registers untimed. Flat timing reads a copy without that condition;
  the flow repairs only in func, and its own shift figures would miss the same registers.
- the top's global-route hold repair takes about two hours (470 buffers), and its tree stage adds 8,274
  hold buffers.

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
