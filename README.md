# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb routed (V2)](runs/emuwren_csb_routed.png)

**Release 1.0 is made at db01c0a.** `make -j4 release` in a clean clone of db01c0a with an empty build
folder ran in one run of 4 h 14 min 54 s on this machine (run V2, [runs/v2_release_run.rst](runs/v2_release_run.rst)):
both levels were built from RTL to GDS and pass the sign-off command under its release bars (`signoff run
--release`: SIGNOFF PASS, the slice `csb_slice` 29 checks and the top `emuwren_csb` 30, the record check
among them), flat timing across both levels meets setup, hold, slew and capacitance in every mode and
corner, the credit loop check and the project's own checks pass, and `make handoff` listed every hand-off
file. The figures below are those of V2 at db01c0a unless another run is named. CI passed 13 of 13 in a
clean clone of db01c0a. Release notes are in [doc/release_notes.rst](doc/release_notes.rst), the hand-off
in [doc/handoff.rst](doc/handoff.rst). The project's own open items, the incremental ECO and two closure
aims, stay open (below).

Since db01c0a the flow has changed in three places that 1.0's figures do not rest on, and the head has not
been run end to end from RTL: the slice's Liberty views give each input pin the slew limit under which the slice was
signed off, which the top's sign-off reads (E2, [runs/e2_view_slew_limits.rst](runs/e2_view_slew_limits.rst));
each level's final stage reports the worst slew at its macros' input pins; and the slice's hold ECO routes only the nets that
it changes, holding every other wire, while the top's fix round still reroutes every net (E1,
[runs/e1_kept_wire_eco.rst](runs/e1_kept_wire_eco.rst)). Release 1.1 is to be built with these.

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
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | slice +73.7 ps, top +117.8 ps, TNS 0 (sign-off); flat +73.7 ps | V2 |
| hold, every corner | met | slice +14.1 ps SS, +10.5 ps TT, +3.2 ps FF, in func and shift (sign-off); top +7.6 ps SS, +6.8 ps TT, **+0.9 ps FF**; flat +13.3 ps SS, +8.6 ps TT, +3.0 ps FF | V2 |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay; crossings pass at both levels | V2 |
| scan shift | 100 MHz | shift mode: slice setup +3.665 ns, top +5.223 ns (sign-off); the final slice's 8 chains (4,404 flops) and the final top's 40 chains (23,391 flops) shift (`make checks`) | V2 |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints; sign-off `sdc` passes | V2 |
| trace input delay | 470 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| credit and report output delay | 470 ps, 590 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| register port budget | 2.5 ns each way | in the constraints; top early `sdc` passes | CI at 17fa15e |
| modes | func and shift, full scan, clock gating | both modes signed at both levels; 8 chains per slice and 8 at the top | V2 |
| slice utilization | 52%, fixing the outline at RTL freeze | 52.1% (cells and SRAMs over the frozen core 114.912 x 149.580 um) | F1 |
| plain channel between slices | at most 12 um | 11.964 um (`make check-top-floorplan`) | V2 |
| SLVT share | at most 35% of cells | 0% (LVT only; `make ci-floorplan-check`) | CI |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.51%, top 1.24% VSS and 1.15% VDD (sign-off), worst near the slices' centres (drop maps of S8's layout, with the same figures, in `runs/`); SRAMs at 6 mW and 3 mW (estimate: SRAM power is the stated figure) | V2; S8 |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; port skew 17.6 ps at the slice, 24.9 ps at the top (limit 58.8); flat timing's worst slack across each group of slice ports in the hand-off notes | V2 |
| clock arrival spread | 60 ps within a level (closure aim) | slice 59.1 ps at SS over all 4,412 register and SRAM clock pins; top's registers **66.7 ps**; the slices' registers 29.6 ps before to 48.0 ps after the top's mean (flat timing) | V2 |
| flat timing across both levels | every mode and corner | setup, hold, slew and capacitance met: setup +73.7 ps (SS), hold +3.0 ps (FF) (`make flat-timing`, estimate); the slices' worst input pin slew 163.8 ps on `u_slice3/scan_in[7]` (limit 320 ps), read on V2's layout | V2; E2 |
| credit loops | at most 5 cycles | 4 cycles at full rate; every longer loop has a cause from the bench (`make check-credit-loops`) | L1 at 3b0db43; V2 |
| throughput | at least 1990 messages per 1000 cycles | 1998 | V2 |
| cells per slice | about 24,000 (limit 48,000) | 17,435 at synthesis; 26,189 routed, of them 1,742 hold buffers from the tree and global route and 14 from the ECO | V2 |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,081 at synthesis; 30,892 routed, of them 2,404 hold buffers from the tree and 314 from the fix round, 190 repeaters and 1 clock buffer from the fix round | V2 |
| bench | every run passes | every run passes at both levels; gate-level 24 of 24 at both levels | V2 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 19 of 20; top 30 of 30, 18 of 20; the three survivors proved to change no port behaviour (`make check-mutant-proofs`) | V2, M3 |
| coverage | 90% of lines and branches | slice 100% of lines, 98.2% of branches; top 99.7% and 98.8%; in CI at the top | V2, CI |
| slice GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations; clock slew 37.5 ps at TT | V2 |
| top GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations; data slew met; clock slew 36.6 ps at TT | V2 |
| power | reported | slice 54.74 mW; top with its slices 226.59 mW, on the workload at TT (estimate: SRAM power is the stated figure) | V2 |
| release bars | `signoff run --release` passes at both levels | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks; in one `make -j4 release` from a clean clone, 4 h 14 min 54 s | V2 at db01c0a |

Runs are recorded in [runs/](runs/README.rst). The sign-off record, `runs/signoff.csv`, holds the figures
of S7 (slice) and S11 (top), which V2's record check compared with and passed (setup within 23.5 ps, the
rest within 2%). Open items are in `signoff/pending`: its three rows are the project's own (the incremental
ECO and the two missed closure aims below, with the figures of R4 and S11), which the sign-off command does
not judge; a `--release` run with such a row passes (V2).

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
ECO stages in Python on OpenDB; after 1.0, slew limits on the slice views' input pins that the top's
sign-off reads, and the slices' input pin slew read on V2's layout (E2).

Open:
- release 1.1 is not made: the head's flow (E1, E2) has not been run from RTL in a clean clone, and the
  sign-off record `runs/signoff.csv` still holds S7's and S11's figures, not those of a build of the head.
- the top's own registers spread over 66.7 ps at SS, against the aim of 60 ps (V2; S11: 66.6 ps); in S8,
  90% of them lay within 48.7 ps, with the report merger's log entries 4 and 5 at the late end.
- hold buffers: 1,756 in the slice against the aim of under 1,000, and 2,718 at the top against 2,000 (V2).
  The port inputs' minimum delay of 0 and the SRAM view's 50 ps hold time need most of the slice's (T5).
- the ECO stages: the released flow reroutes every signal net (V2: 1 h 26 min for the slice's 14 hold
  buffers, 57 min for the top's whole fix round). E1 ran the methods to their ends on 1.0's routed
  databases. At the slice, holding every other wire as a special wire and routing the 27 changed nets,
  with the router's own checker after each route and the held nets that a violation names routed in the
  next, took four routes, changed two other nets' wires, moved no untouched endpoint by more than 4.0 ps,
  and passes sign-off's routing, drc and LVS. The flow's slice ECO now does this (`ECO_REROUTE =
  changed`, falling back to a full reroute): run through `make slice-final slice-views` on V2's build
  the stage took 26 min 57 s at 8 threads (V2: 1 h 25 min 42 s of routing), against the aim of 15
  minutes, and that slice passes placement, routing, drc, LVS, parasitics, slack, clocks and electrical
  in sign-off (setup +70.7 ps, hold +5.0 ps). At the
  top, held wires over 37 of the fix round's new buffers' pins could not move, and handing the router
  every wire stopped with DRT-1231 on an untouched pin, so the fix round still reroutes every net
  (`ECO_FIX_REROUTE = all`), and V2's nine endpoints under its FF margin after that reroute stand.
- the kit's clock gate has its one rising clock arc without a condition beside conditioned falling arcs,
  so OpenSTA passes no rising clock through a gate with scan_en at 1, and shift-mode timing on the kit's
  libraries leaves about 78% of the registers untimed. Flat timing reads a copy without that condition;
  the flow repairs only in func, and its own shift figures would miss the same registers.
- thin hold at the top: the released top has +0.9 ps of hold at FF in its sign-off, on `record[113]` of
  `u_report_merger.g_slice[2].g_entry[3]` from `u_slice2/rp_data[113]`, read through the slice's
  Liberty view (flat timing, through the slice's own cells, gives that port group +35.3 ps). The fix round
  left nine endpoints under its 8 ps margin at FF after its reroute, all met.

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
  databases. It takes hours (4 h 15 min under `make -j4 release` in V2), and runs under `make -j4`.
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
