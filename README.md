# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb routed (T4)](runs/emuwren_csb_routed.png)

The design is **not signed off**. The RTL is frozen (F1), with one later change, a guard on three slice
assertions until a reset has been seen. The slice was rebuilt from synthesis with clock trees balanced
across their gates (T5, R4) and its full sign-off run is **SIGNOFF PASS** (S7). The top is being rebuilt
from its floorplan on that slice, with a denser M8 and M9 mesh; until that rebuild is signed off, the top's
figures below are those of the previous layout (T4, S5), which failed sign-off on hold, IR drop and the
gate-level simulation. The table says what each figure rests on.

## Targets and measured results

Flow figures (placement, tree, global route) rest on the flow's own extraction and the SRAMs'
typical-only timing view, so they are estimates; sign-off figures are the command's own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | slice +73.7 ps, TNS 0 (sign-off); previous top +107.0 ps (sign-off), flat +66.9 ps on the previous slice | S7 at 17fa15e; S5 at dfe4625 |
| hold, every corner | met | slice +14.1 ps SS, +10.5 ps TT, +3.2 ps FF, in func and shift (sign-off); previous top **-0.7 ps at SS** (pending) | S7; S5 |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay; slice crossings pass | S7 |
| scan shift | 100 MHz | shift mode: slice setup +3.665 ns (sign-off); the routed slice's 8 chains shift through all 4,404 flops (`make check-scan-slice`); previous top +5.297 ns, 40 chains shift | S7, R4; S5 |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints; sign-off `sdc` passes | S7 |
| trace input delay | 470 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| credit and report output delay | 470 ps, 590 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| register port budget | 2.5 ns each way | in the constraints; top early `sdc` passes | CI at 17fa15e |
| modes | func and shift, full scan, clock gating | both modes signed at the slice; 8 chains per slice and 8 at the top | S7 |
| slice utilization | 52%, fixing the outline at RTL freeze | 52.1% (cells and SRAMs over the frozen core 114.912 x 149.580 um) | F1 |
| plain channel between slices | at most 12 um | 11.964 um (`make check-top-floorplan`) | CI at 17fa15e |
| SLVT share | at most 35% of cells | 0% (LVT only; `make ci-floorplan-check`) | CI |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.51% (sign-off); previous top **2.16% VDD, 2.28% VSS** (pending); SRAMs at 6 mW and 3 mW (estimate: SRAM power is the stated figure) | S7; S5 |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; slice port skew 17.6 ps (limit 58.8) | S7 |
| clock arrival spread | 60 ps within a level (closure aim) | slice 59.1 ps at SS over all 4,412 register and SRAM clock pins (263.3 to 322.4 ps from the pin) | R4 |
| flat timing across both levels | every mode and corner | met on the previous layouts: setup +66.9 ps, hold +4.1 ps (FF) (`make flat-timing`, estimate); not yet run on the rebuilt slice | S5 |
| credit loops | at most 5 cycles | 4 cycles at full rate; every longer loop has a cause from the bench (`make check-credit-loops`) | L1 at 3b0db43 |
| throughput | at least 1990 messages per 1000 cycles | 1998 | S7 |
| cells per slice | about 24,000 (limit 48,000) | 17,435 at synthesis; 26,189 routed, of them 1,742 hold buffers from the tree and global route and 14 from the ECO | S7, R4 |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,081 at synthesis; previous layout 36,974 placed with about 9,100 hold buffers | S5, T4 |
| bench | every run passes | every run passes at both levels; gate-level 24 of 24 at the slice; previous top **0 of 24** (pending) | S7, S5 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 19 of 20; top 30 of 30, 18 of 20 | S7, M2 |
| coverage | 90% of lines and branches | slice 100% of lines, 98.2% of branches; top 99.7% and 99.4%; in CI at the top | S7, S5, CI |
| slice GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations | S7, R4 |
| top GDS, DRC, LVS | clean | previous layout: 0 DRC markers judged, LVS clean, 0 router violations | S5, T4 |
| power | reported | slice 54.74 mW; previous top with its slices 225.5 mW, on the workload at TT (estimate: SRAM power is the stated figure) | S7, S5 |

Runs are recorded in [runs/](runs/README.rst); sign-off figures are in `runs/signoff.csv`, and open
items in `signoff/pending`.

## Closed and open

Closed: the specification and interface, the review table, the reference model and both Murphi models,
the full-size RTL of both levels and its freeze (F1), the testbench with all twelve runs passing, coverage
and mutants (in CI), constraints for both modes at both levels, the slice rebuilt from synthesis to GDS
with balanced trees and its hold ECO, signed off (R4, S7), the four-state reset simulation, the channel
width, south pin order and credit loop checks, floorplan, pin placement and the ECO stage in Python on
OpenDB.

Open:
- the top's rebuild on the new slice (T6): placed, its tree balanced against the slice's views (2,404 hold
  buffers at the tree, against 9,072 in T4) and globally routed with no overflow; detailed routing, the
  ECO and the sign-off run are not yet done. The items of the previous
  top's sign-off (S5) stay in `signoff/pending` until then: hold at SS (-0.7 ps on one endpoint), IR drop
  (2.28% VSS and 2.16% VDD against 2.0%; the M8 and M9 straps are now at 10.8 um, estimated at 1.23% and
  1.15%), and the gate-level simulation, whose cause, the slice assertion that fired before the reset
  reached the slice, is fixed by the guard.
- flat timing on the rebuilt layouts, and scan shift through the rebuilt top's chains.
- the slice's hold buffers: 1,756 against the aim of under 1,000. The port inputs' minimum delay of 0 and
  the SRAM view's 50 ps hold time need most of them (T5).
- the ECO keeps no wires: each round reroutes every signal net in its guides. Four attempts to route only
  the changed nets left 370,158 to 818,313 violations part-way through the router's first pass, and the
  fourth, with the kept wires' patches intact, 507 after two passes (R4).
- three surviving mutants (M2). `ready_seen` stuck in the register port's request-state refusal is proved
  equal at the port's outputs by an unbounded proof (`formal/`). The slice's `w_write` stuck at 1 has a
  bounded proof only. The top's `pipe_empty` with stage I taken as empty rests on the reasoning in M1,
  with no test or proof.
- the kit's clock gate has its one rising clock arc without a condition beside conditioned falling arcs,
  so OpenSTA passes no rising clock through a gate with scan_en at 1, and shift-mode timing on the kit's
  libraries leaves about 78% of the registers untimed. Flat timing reads a copy without that condition;
  the flow repairs only in func, and its own shift figures would miss the same registers.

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
