# Emuwren-CSB

Emuwren-CSB is a four-slice cache-coherence scoreboard checker for a multiprocessor SoC validation chip,
in ASAP7 at 850 MHz. It watches the coherent interconnect's trace port (two 128-bit message channels and a
256-bit data channel), checks every message and data beat of a 64 KiB test window against a model of each
line, and reports mismatches as 128-bit records. The top level `emuwren_csb` holds trace ingress, steering,
the report merger and a register port, and four copies of the hardened slice `csb_slice`, each with two
128x64 state SRAMs and four 256x128 data SRAMs.

![emuwren_csb after placement](runs/emuwren_csb_place.png)

The design is **not signed off**. Both levels are synthesized at full size, scan-stitched and placed at
1.176 ns with setup met, and the slice is routed to GDS with no router violation; the top's clock tree and
routing and every full sign-off run are open. The table says what each figure rests on.

## Targets and measured results

Placement figures have ideal clocks and rest on the SRAMs' typical-only timing view, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns setup met | routed slice WNS +31.5 ps (R1 at 5721adb); placed top +149 ps (P3 at 3beec4c); TNS 0; flow timing, estimates | R1, P3 |
| hold at FF | met | routed slice +7.5 ps (flow timing, estimate); top not run | R1 at 5721adb |
| register port clock | 200 MHz, asynchronous | constrained; crossings bounded by set_max_delay | P3 at 3beec4c |
| scan shift | 100 MHz | shift-mode constraints pass signoff's early check; not timed | |
| uncertainty | 35 ps setup, 8 ps hold | in both levels' constraints | |
| trace input delay | 470 ps | in the constraints; signoff early `sdc` passes | 3beec4c |
| credit and report output delay | 470 ps, 590 ps | in the constraints; signoff early `sdc` passes | 3beec4c |
| register port budget | 2.5 ns each way | in the constraints; signoff early `sdc` passes | 3beec4c |
| modes | func and shift, full scan, clock gating | both modes constrained; 8 chains per slice and 8 at the top, all flops but the reset synchronizers | P2, P3 at 3beec4c |
| slice utilization | 52% | 51.9% at the floorplan (58% after placement) | P2 at 3beec4c |
| plain channel between slices | at most 12 um | 11.96 um (`make check-top-floorplan`) | C1 at 6e7e6f4 |
| SLVT share | at most 35% of cells | 0% (LVT only) | P2, P3 at 3beec4c |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | not run | |
| slice port budgets | at every slice port | 705.6 ps to the top, 470.4 ps to the slice; signoff early `sdc` passes | 3beec4c |
| flat timing across both levels | every mode and corner | not run | |
| throughput | at least 1990 messages per 1000 cycles | 1998 | B2 at 3beec4c |
| cells per slice | about 24,000 (limit 48,000) | 17,143 at synthesis, 23,502 placed, with `PENDING_DEPTH` 24 | P2 at 3beec4c |
| cells of the top's own logic | about 14,000 (limit 28,000) | 18,085 at synthesis, 26,043 placed | P3 at 3beec4c |
| bench | every run passes | 12 of 12 at both levels | B2 at 3beec4c |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | C1 at 6e7e6f4 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | C1 at 6e7e6f4 |
| slice GDS | routed, clean | routed with 0 router and 0 antenna violations; sign-off DRC and LVS pass, sign-off as a whole fails | R1, S1 at 5721adb |
| top GDS, DRC, LVS | clean | not run | |

Runs are recorded in [runs/](runs/README.rst).

## Closed and open

Closed: the specification and interface, the review table, the reference model and both Murphi models,
the full-size RTL of both levels, the testbench with all twelve runs passing, coverage and mutants,
constraints for both modes at both levels, the flow through placement with scan stitching for both levels,
the scan shift simulation of the placed databases through every chain, the four-state reset simulation,
and the channel width and south pin order checks.

Open: the slice is routed with no router or antenna violation and its GDS is written (R1). Its first
sign-off run (S1) fails: the scan stitcher puts chain 0 onto a net shared with `pt_release[1]` and unused
SRAM data inputs, two clock pins have 69.6 ps of slew against 60 ps, 26 next states of the pending table's
age counters differ from the RTL, unread inputs are not listed, and no record row exists. DRC, LVS, slack
and IR drop pass there. Also open: the top's tree, routing,
GDS and views from a routed slice; the full sign-off runs; flat timing (`make flat-timing` is written but
has not run on final databases); IR drop; the scan shift simulation of the final databases. The misses of
S1 are not yet listed in `signoff/pending`. A netlist written from the placed
databases shows a tie cell still on a moved scan output port (`scan_out[0]` of the slice, `scan_out[32]`
of the top), left by the scan stitcher; the scan check renames it in its own session, and the flow fix is
open.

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
- `make slice-place`, `make top-place` run the flow through placement (`NUM_THREADS`, default 8).
- `make model` runs the Murphi models and the reference model's tests (outside CI).
- `make checks` runs the project's own checks on the placed databases: scan shift through every chain of
  both levels, the four-state reset simulation, channel widths and the south pin order.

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
