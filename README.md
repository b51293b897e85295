# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb routed (D1)](runs/d1_emuwren_csb_routed.png)

**The repaired design is built and signed off at both levels (D1); it is not released.** Release 1.0
(V2 at db01c0a) is the last release. Release 1.0 and the 1.1 build (V3 at f63e914) carry four behaviours
that break the interface specification, which the RTL of 2a2c870 mends: a sharer that answers a snoop
with S stays a sharer; the age limit in force applies to every open entry, and entries open while the
checker is disabled still age out; no channel 0 credit is held while the checker is disabled; and the
register port reads `rst_core_n` through one `clk_reg` flop, so that its registers cannot take different
branches when the reset falls near an edge. The interface specification states these rules, and twelve
more of its passages were made true or complete. Both levels were built again from RTL to GDS with the
1.1 flow (run D1, [runs/d1_repair_run.rst](runs/d1_repair_run.rst)): 3 h 04 min 42 s in a clean clone with
an empty build folder. `make -j4 signoff` on that build, in a clean clone of 1d7a7d0, passes: the
slice `csb_slice` and the top `emuwren_csb` pass the sign-off command (SIGNOFF PASS, 29 and 30
checks, the record check among them against D1's record), flat timing across both levels meets setup,
hold, slew and capacitance in every mode and corner, and the credit loop check and the project's own
checks pass, the SLVT share among them. No `make release` has been run on D1. The hand-off notes
([doc/handoff.rst](doc/handoff.rst)) give D1's files; 1.0's are rebuilt from db01c0a
([doc/release_notes.rst](doc/release_notes.rst)). The figures below are D1's unless another run is named.

The flow is 1.1's: the slice's hold ECO routes only the nets that it changes and holds every other wire
when its held routes end clean (E1, [runs/e1_kept_wire_eco.rst](runs/e1_kept_wire_eco.rst)), and
otherwise routes every net again, as it did in D1; the slice's Liberty views give each input pin its slew
limit, which the top's repair and sign-off read (E2,
[runs/e2_view_slew_limits.rst](runs/e2_view_slew_limits.rst)); and each level's final stage reports the
worst slew at its macros' input pins. The top's fix round reroutes every net (E1, E3,
[runs/e3_top_crossing_route.rst](runs/e3_top_crossing_route.rst)). The probes of E1 and E3
(`scripts/eco_route_probe.py`, `scripts/eco_violations.py`) ran on V2's databases, E1's at e9f1338 and
d886cd2 and E3's at 9241ca0 and 53d53c5, and are outside the build and CI; no script or patch of an ECO or metal change is specific to a layout.

The slice is built from synthesis with clock trees balanced across their gates, global routing with hold
repair and one hold ECO; the top is built on the slice's views with a denser M8 and M9 mesh, its tree and
routing beside the slice's ECO, and one fix round with repeater chains on every long wire into a slice and
sibling-aware hold buffers. The table says what each figure rests on.

## Targets and measured results

Flow figures (placement, tree, global route) rest on the flow's own extraction and the SRAMs'
typical-only timing view, so they are estimates; sign-off figures are the command's own.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | slice +72.8 ps, top +94.2 ps, TNS 0 (sign-off); flat +72.8 ps | D1 |
| hold, every corner | met | slice +14.2 ps SS, +9.7 ps TT, +5.2 ps FF, in func and shift (sign-off); top +7.9 ps SS, +5.3 ps TT, **+1.5 ps FF**; flat +15.2 ps SS, +9.3 ps TT, +5.2 ps FF | D1 |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay; crossings pass at both levels; the port reads the core reset through one `clk_reg` flop | D1 |
| scan shift | 100 MHz | shift mode: slice setup +3.671 ns, top +5.299 ns (sign-off); the final slice's 8 chains (4,404 flops) and the final top's 40 chains (23,392 flops) shift (`make checks`) | D1 |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints; sign-off `sdc` passes | D1 |
| trace input delay | 470 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| credit and report output delay | 470 ps, 590 ps | in the constraints; top early `sdc` passes | CI at 17fa15e |
| register port budget | 2.5 ns each way | in the constraints; top early `sdc` passes | CI at 17fa15e |
| modes | func and shift, full scan, clock gating | both modes signed at both levels; 8 chains per slice and 8 at the top | D1 |
| slice utilization | 52%, fixing the outline at RTL freeze | 52.1% (cells and SRAMs over the frozen core 114.912 x 149.580 um) | F1 |
| plain channel between slices | at most 12 um | 11.964 um (`make check-top-floorplan`) | D1 |
| SLVT share | at most 35% of cells | 0% at both levels: synthesized 18,456 slice and 18,162 top cells (`make check-vt-synth`, a CI step), final 26,376 slice and 30,484 top cells (`make check-vt-final`, in `make signoff`); macros, taps and fillers counted apart | D1 |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.50% VDD and 0.48% VSS, top 1.23% VSS and 1.15% VDD (sign-off), the top's worst in `u_slice3` and `u_slice0` (drop maps of S8's layout in `runs/`); SRAMs at 6 mW and 3 mW (estimate: SRAM power is the stated figure) | D1; S8 |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; port skew 19.7 ps at the slice, 39.3 ps at the top (limit 58.8); flat timing's worst slack across each group of slice ports in the D1 record | D1 |
| clock arrival spread | 60 ps within a level (closure aim) | slice 56.5 ps at SS over its 4,410 register and SRAM clock pins in each instance (flat timing; the slice's sign-off skew 56.5 ps); top's registers **71.2 ps** (flat timing; sign-off's skew 68.5 ps); the four slices' mean arrivals within 9.2 ps | D1 |
| flat timing across both levels | every mode and corner | setup, hold, slew and capacitance met: setup +72.8 ps (SS), hold +5.2 ps (FF) (`make flat-timing`, estimate); the slices' worst input pin slew 78.1 ps at SS on `u_slice2/scan_in[3]` (limit 320 ps) | D1 |
| credit loops | at most 5 cycles | 4 cycles at full rate; every longer loop has a cause from the bench (`make check-credit-loops`) | L1 at 3b0db43; D1 |
| throughput | at least 1990 messages per 1000 cycles | 1998 | D1 |
| cells per slice | about 24,000 (limit 48,000) | 18,456 at synthesis; 26,376 routed, of them 1,186 hold buffers from the tree, 117 from global routing and 5 from the ECO | D1 |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,162 at synthesis; 30,484 routed, of them 1,991 hold buffers from the tree and 252 from the fix round, 69 repeaters and 1 clock buffer from the fix round | D1 |
| bench | every run passes | every run passes at both levels, the repairs' cases among them; gate-level 24 of 24 at both levels | D1 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 19 of 20, top 30 of 30 and 18 of 20; the three survivors (the slice's state write-back, the top's `pipe_empty` and the register port's `ready_seen`) proved to change no port behaviour (`make check-mutant-proofs`); the age mutants that survived the first D1 runs are caught by the bench's `leaks` cases | D1, M3 |
| coverage | 90% of lines and branches | slice 100% of lines, 98.2% of branches; top 99.7% and 98.8%; in CI at the top | D1, CI |
| slice GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations; clock slew 42.2 ps at TT | D1 |
| top GDS, DRC, LVS | clean | 0 DRC markers judged, LVS clean, 0 router violations; data slew met; clock slew 27.1 ps at TT | D1 |
| power | reported | slice 54.50 mW; top with its slices 225.25 mW, on the workload at TT (estimate: SRAM power is the stated figure) | D1 |
| release bars | `signoff run --release` passes at both levels | 1.0: both SIGNOFF PASS in one `make -j4 release` from a clean clone (V2 at db01c0a, 4 h 14 min 54 s). D1: not run under `--release` | V2; D1 |

Runs are recorded in [runs/](runs/README.rst). The sign-off record, `runs/signoff.csv`, holds D1's
figures at both levels, written by `signoff run --record` on D1's build (1d7a7d0). Open items are in
`signoff/pending`: its three rows are the project's own (the incremental ECO and the two missed closure
aims below, with D1's figures), which the sign-off command does not judge.

## Closed and open

Closed: release 1.0 (V2 at db01c0a: `make -j4 release` from a clean clone with an empty build folder, in
one run, both levels SIGNOFF PASS under the release bars, flat timing met, the own checks passing, the
hand-off manifest written); the four repairs at the ports (RTL 2a2c870), each with a bench case that
fails on the RTL before it, in the reference model and the Murphi models, and in the interface
specification with twelve more passages made true; the register port's crossing entry; the SLVT share
checked on both levels' synthesized netlists in CI and on their final cells in `make signoff`; D1, both
levels built again to GDS and signed off (SIGNOFF PASS at both levels, flat timing met in every mode and
corner, credit loops and the own checks passing), with its record and the hand-off notes giving its files;
the specification, the review table, the constraints of both modes at both levels, coverage and mutants
(in CI and in sign-off), the proofs that the surviving mutants change no port behaviour, scan shift
through every chain of both final layouts, the four-state reset simulation, the channel width, south pin
order and credit loop checks, floorplan, pin placement and the ECO stages in Python on OpenDB; after
1.0, slew limits on the slice views' input pins that the top's repair and sign-off read (E2) and the
macros' input pin slew read in each final stage (D1: 78.1 ps at the slices).

Open:
- no release of the repaired design: D1 has not been built by `make release` or signed off under
  `--release`. 1.1 was never released (V3 stopped at its record check), and 1.0 and 1.1 carry the four
  defects that D1 mends.
- the ECO stages: the slice's ECO kept its wires in V3 (28 minutes, against the aim of 15) but not in
  D1, where its first held route left three end-of-line misses on one changed net and no held net to add,
  so it routed every net again (1 h 20 min). The top's fix round reroutes every net (27 minutes in D1)
  and that reroute left 38 untouched endpoints under the round's margins (36 at FF, 2 at SS; V3: 22), all
  met: the aim of none is not met. Holding the other wires at the top left shorts on the new buffers'
  pins (E1); routing the nets over the new cells too ends, but the router's checker then finds 124
  corner spacing and end-of-line misses against held wires (E3).
- the top's registers spread over 71.2 ps at SS, against the aim of 60 ps.
- hold buffers: 1,308 in the slice against the aim of under 1,000, and 2,243 at the top against 2,000.
  The port inputs' minimum delay of 0 and the SRAM view's 50 ps hold time need most of the slice's (T5).
- thin hold at the top: +1.5 ps at FF in its sign-off, on `u_report_merger.g_slice[2].g_entry[2].record[121]`,
  which the fix round's reroute moved from +12.5 ps; met.
- the kit's clock gate has its one rising clock arc without a condition beside conditioned falling arcs,
  so OpenSTA passes no rising clock through a gate with scan_en at 1, and shift-mode timing on the kit's
  libraries leaves about 78% of the registers untimed. Flat timing reads a copy without that condition;
  the flow repairs only in func, and its own shift figures would miss the same registers.
- the bench's check of the acknowledge latency of an initialization judges only single timed messages,
  by the figure for one message; the interface specification's figure for messages in flight was
  checked by a separate simulation (38,700 initializations, each predicted from the last take of a
  message by any slice), not by the bench.
- the bench holds entries past 128 age units only in table places 0 to 19 of each slice.

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`,
which it installs.

## Use

- `make test` runs the CI checks (`.ci/run`): the reference model tests, the own checks against their bad
  inputs, `signoff run --only lock,design,bench` at both levels with mutants at the top, the slice and the
  top through global placement, the floorplan and scan target check, the SLVT share of both synthesized
  netlists (`make check-vt-synth`), and `signoff run --early` at both levels.
- `make slice-final slice-views` takes the slice to GDS and writes its LEF and one Liberty view per
  corner; `make top-final` does the same for the top. Each stage's thread count is fixed in
  `flow/settings.mk` (`NUM_THREADS` 14, the slice's ECO 8, the top's tree and routing 7, which run beside
  it), since routing results may depend on it; CI runs at 8. A stage restarts when the content of its inputs changes.
- `make signoff` rebuilds both levels, runs the sign-off command at each level, flat timing
  (`make flat-timing`), the credit loop check (`make check-credit-loops`) and `make checks` on both final
  databases, the SLVT share of both final levels (`make check-vt-final`) first. It takes hours (4 h 15
  min under `make -j4 release` in V2; D1's build took 3 h 05 min), and runs under `make -j4`.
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
