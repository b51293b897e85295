# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb routed (S9)](runs/emuwren_csb_routed.png)

The design is **not signed off**. The RTL is frozen (F1), with one later change, a guard on three slice
assertions until a reset has been seen. The slice was rebuilt from synthesis with clock trees balanced
across their gates (T5, R4) and its full sign-off run is **SIGNOFF PASS** (S7). The top was rebuilt from
its floorplan on that slice, with a denser M8 and M9 mesh (T6), and a fix round after its ECO (S9). The
top's sign-off run is **SIGNOFF OPEN** (S9, with the clock-slew row, under which nothing failed, removed):
two items stand in `signoff/pending`, hold at SS on one endpoint (-2.0 ps) and 15 slew-buffer inputs over
the 320 ps slew limit, both made by the fix round itself and both addressed in the flow by a change that has
not been run. IR drop, the gate-level simulation and clock slew pass. Flat timing across both levels is met
in every mode and corner. The table says what each figure rests on.

## Targets and measured results

Flow figures (placement, tree, global route) rest on the flow's own extraction and the SRAMs'
typical-only timing view, so they are estimates; sign-off figures are the command's own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | slice +73.7 ps, top +115.8 ps, TNS 0 (sign-off); flat +73.7 ps | S7 at 17fa15e; S9 at d82388d |
| hold, every corner | met | slice +14.1 ps SS, +10.5 ps TT, +3.2 ps FF, in func and shift (sign-off); top **-2.0 ps SS** on one endpoint (pending), +1.4 ps TT, +0.9 ps FF; flat +14.6 ps SS, +8.6 ps TT, +3.0 ps FF | S7; S9 |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay; slice crossings pass | S7 |
| scan shift | 100 MHz | shift mode: slice setup +3.665 ns, top +5.184 ns (sign-off); the final slice's 8 chains (4,404 flops) and the final top's 40 chains (23,391 flops) shift (`make checks`) | S7; S9 |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints; sign-off `sdc` passes | S7 |
| trace input delay | 470 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| credit and report output delay | 470 ps, 590 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| register port budget | 2.5 ns each way | in the constraints; top early `sdc` passes | CI at 17fa15e |
| modes | func and shift, full scan, clock gating | both modes signed at the slice; 8 chains per slice and 8 at the top | S7 |
| slice utilization | 52%, fixing the outline at RTL freeze | 52.1% (cells and SRAMs over the frozen core 114.912 x 149.580 um) | F1 |
| plain channel between slices | at most 12 um | 11.964 um (`make check-top-floorplan`) | CI at 17fa15e |
| SLVT share | at most 35% of cells | 0% (LVT only; `make ci-floorplan-check`) | CI |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.51%, top 1.24% (sign-off); on S8's layout 1.24% VSS and 1.15% VDD, worst at the slices' centres (drop maps in `runs/`); SRAMs at 6 mW and 3 mW (estimate: SRAM power is the stated figure) | S7; S9, S8 |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; port skew 17.6 ps at the slice, 25.3 ps at the top (limit 58.8); flat timing's worst slack across each group of slice ports in `runs/` | S7; S9 |
| clock arrival spread | 60 ps within a level (closure aim) | slice 59.1 ps at SS over all 4,412 register and SRAM clock pins; top's registers **67.6 ps**; the slices' registers 28.9 ps before to 48.0 ps after the top's mean (flat timing) | R4; S9 |
| flat timing across both levels | every mode and corner | met: setup +73.7 ps (SS), hold +3.0 ps (FF) (`make flat-timing`, estimate) | S9 |
| credit loops | at most 5 cycles | 4 cycles at full rate; every longer loop has a cause from the bench (`make check-credit-loops`) | L1 at 3b0db43 |
| throughput | at least 1990 messages per 1000 cycles | 1998 | S7 |
| cells per slice | about 24,000 (limit 48,000) | 17,435 at synthesis; 26,189 routed, of them 1,742 hold buffers from the tree and global route and 14 from the ECO | S7, R4 |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,081 at synthesis; 30,783 routed, of them 2,404 hold buffers from the tree, 101 from the ECO and 255 from the fix round | S9, T6 |
| bench | every run passes | every run passes at both levels; gate-level 24 of 24 at both levels | S7, S9 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 19 of 20; top 30 of 30, 18 of 20 | S7, S9 |
| coverage | 90% of lines and branches | slice 100% of lines, 98.2% of branches; top 99.7% and 98.8%; in CI at the top | S7, S9, CI |
| slice GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations | S7, R4 |
| top GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations; data slew **over 320 ps at 15 buffer inputs**, worst 755 ps (pending); clock slew 37.4 ps at TT | S9 |
| power | reported | slice 54.74 mW; top with its slices 226.58 mW, on the workload at TT (estimate: SRAM power is the stated figure) | S7, S9 |

Runs are recorded in [runs/](runs/README.rst); sign-off figures are in `runs/signoff.csv`, and open
items in `signoff/pending`.

## Closed and open

Closed: the specification and interface, the review table, the reference model and both Murphi models,
the full-size RTL of both levels and its freeze (F1), the testbench with all twelve runs passing, coverage
and mutants (in CI), constraints for both modes at both levels, the slice rebuilt from synthesis to GDS
with balanced trees and its hold ECO, signed off (R4, S7), the top rebuilt on it to GDS (T6) with its IR
drop (1.24%) and gate-level simulation (24 of 24) passing, flat timing in every mode and corner, scan shift
through every chain of both final layouts, the four-state reset simulation, the channel width, south pin
order and credit loop checks, floorplan, pin placement and the ECO stage in Python on OpenDB.

Open:
- the top's sign-off (S9) is open on two items in `signoff/pending`, both made by the fix round after the
  ECO (`flow/eco_fix.py`), which cleared S8's three misses:
  - hold: -2.0 ps at SS on `u_slice3/rp_data[113]` into the report merger's entry 3. The round buffered
    the same net's load in entry 0, which took wire and load off the net and brought entry 3's data
    14.6 ps earlier; S8's miss on `record[114]` came the same way from the ECO.
  - data slew: the round's buffers halfway along slice input nets (`scan_in`, `cfg_wdata`), whose slice
    pins have no slew limit, have 15 inputs over the 320 ps limit, the worst 755 ps.

  The round now puts the loads of a net within 20 ps of the margin behind one buffer and leaves block pins
  out of its slew targets. That version has not been run; it restarts the top from the fix round, about
  1 h 45 min and a sign-off run.
- the top's own registers spread over 67.6 ps at SS, against the aim of 60 ps (S9); 90% of them lie
  within 48.7 ps, with the report merger's log entries 4 and 5 at the late end (S8).
- hold buffers: 1,756 in the slice against the aim of under 1,000, and 2,760 at the top against 2,000. The
  port inputs' minimum delay of 0 and the SRAM view's 50 ps hold time need most of the slice's (T5).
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
- the top's functional constraints say in a comment that every scan input keeps its hold check; `scan_en`
  is held by case analysis and has none. The comment is to be corrected with the next top rebuild, since
  the constraints' content restarts the top.
- the hand-off notes' figures and release 1.0 (`signoff run --release` at both levels, a clean-clone
  `make signoff`) wait for both levels to pass. From an empty build folder the flow takes about ten hours
  on this machine (the slice about 3 h 30 min, the top about 6 h 30 min after the slice's views, of it
  three full detailed routes of 1 h 20 min to 1 h 45 min each), before the sign-off runs.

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
- `make netlists` writes the gate-level netlist and SPEF of each routed level to `build/flat/`, and
  `make handoff` lists every hand-off file with its size and SHA-256 in `build/handoff/manifest.txt`,
  failing on a missing one.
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
