#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus: no control output may be unknown after reset."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT_SEQUENTIAL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
    "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SOURCES = ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv", "sim/*.v"]

# Minimum reset lengths of the interface specification, in cycles of each reset's own clock
CORE_RESET_CYCLES = 8
REG_RESET_CYCLES = 4
CORE_HALF_NS = 0.588
REG_HALF_NS = 2.5
READY_TIMEOUT_CYCLES = 1000
SLICES = 4

CORE_OUTPUTS = ["tr_m0_credit", "tr_m1_credit", "tr_d_credit", "tr_ready", "rpt_valid"]
REG_OUTPUTS = ["reg_ack", "reg_error"]
SLICE_OUTPUTS = ["q_credit", "pt_release", "rp_valid", "cfg_ack", "ready"]

TESTBENCH = """`timescale 1ns/1ps
module reset_x_tb;
  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_reg_n = 1'b1;
  reg checking = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write;
  reg [11:2] reg_addr;
  reg [31:0] reg_wdata;
  integer core_cycles = 0;
  integer reg_cycles = 0;
  integer unknown = 0;

  wire tr_m0_credit, tr_m1_credit, tr_d_credit, tr_ready, rpt_valid, reg_ack, reg_error;
  wire [127:0] rpt_data;
  wire [31:0] reg_rdata;
  wire [39:0] scan_out;

  always #CORE_HALF clk_core = ~clk_core;

  initial begin
    #0.31;
    forever #REG_HALF clk_reg = ~clk_reg;
  end

  // Trace and register data are unknown while their valid or request is low
  emuwren_csb dut (
    .clk_core(clk_core), .clk_reg(clk_reg), .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .tr_m0_valid(1'b0), .tr_m0_data(128'bx), .tr_m0_credit(tr_m0_credit),
    .tr_m1_valid(1'b0), .tr_m1_data(128'bx), .tr_m1_credit(tr_m1_credit),
    .tr_d_valid(1'b0), .tr_d_data(256'bx), .tr_d_tag(32'bx), .tr_d_credit(tr_d_credit),
    .tr_ready(tr_ready), .rpt_valid(rpt_valid), .rpt_data(rpt_data),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_in(40'd0), .scan_out(scan_out)
  );

  task report(input [8*40-1:0] name, input value_unknown);
    if (checking && value_unknown) begin
      unknown = unknown + 1;
      $display("UNKNOWN %0s at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    core_cycles = core_cycles + 1;
CORE_CHECKS
  end

  always @(negedge clk_reg) begin
    reg_cycles = reg_cycles + 1;
REG_CHECKS
  end

  initial begin
    // Both resets together from an unknown state, each at its minimum length
    #0.1 rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.1 rst_core_n = 1'b1;
        $display("rst_core_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #0.1 rst_reg_n = 1'b1;
        $display("rst_reg_n released at %0.3f ns", $realtime);
      end
    join
    checking = 1'b1;
    core_cycles = 0;


    // Idle until the link is up, then one register read of STATUS
    while (tr_ready !== 1'b1 && core_cycles < READY_TIMEOUT) @(negedge clk_core);
    if (tr_ready !== 1'b1) begin
      $display("FAIL tr_ready is %b %0d core cycles after reset", tr_ready, core_cycles);
      $finish;
    end
    $display("tr_ready rose %0d core cycles after both resets", core_cycles);

    // The port learns of the ready core through a two-stage synchronizer
    repeat (3) @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = 10'h002;
    reg_wdata = 32'd0;
    reg_req = 1'b1;
    reg_cycles = 0;
    while (reg_ack !== 1'b1 && reg_cycles < 100) @(negedge clk_reg);
    $display("STATUS read: reg_ack %b reg_error %b reg_rdata %h after %0d clk_reg cycles",
             reg_ack, reg_error, reg_rdata, reg_cycles);
    if ($isunknown(reg_rdata))
      report("reg_rdata with reg_ack", 1'b1);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 10'bx;
    reg_wdata = 32'bx;
    while (reg_ack !== 1'b0 && reg_cycles < 200) @(negedge clk_reg);
    repeat (20) @(negedge clk_reg);
    $display("checked %0d core cycles, %0d unknown samples", core_cycles, unknown);
    $finish;
  end

endmodule
"""


def run(command, log, directory=None):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=directory)
    if result.returncode != 0:
        sys.exit(f"ERROR {' '.join(map(str, command))} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--work", default="build/checks/reset")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    replaced = dict(item.split("=", 1) for item in args.replace)
    sources = sorted({str(path) for pattern in SOURCES for path in Path(".").glob(pattern)})
    missing = set(replaced) - set(sources)
    if missing:
        sys.exit(f"ERROR no RTL file {', '.join(sorted(missing))} to replace")
    sources = [Path(replaced.get(source, source)).resolve() for source in sources]

    # Icarus 13 rejects a packed two-dimensional select with two loop indices as an assignment target,
    # so the age matrix of csb_dispatch is compiled as an unpacked array of the same rows.
    for index, source in enumerate(sources):
        text = source.read_text()
        if "logic [4:0][4:0] older;" in text:
            sources[index] = work / source.name
            sources[index].write_text(text.replace("logic [4:0][4:0] older;", "logic [4:0] older [5];"))

    # Clock gate cell, copied from the kit's _R model
    cells = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", KIT_SEQUENTIAL.read_text())
    (work / "cells_L.v").write_text(cells)

    # Checks on every falling edge of the output's clock
    def checks(names):
        return "\n".join(f'    report("{name}", $isunknown({path}));' for name, path in names)

    core = [(name, name) for name in CORE_OUTPUTS]
    core += [(f"u_slice{index}.{name}", f"dut.u_slice{index}.{name}")
             for index in range(SLICES) for name in SLICE_OUTPUTS]
    regs = [(name, name) for name in REG_OUTPUTS]
    bench = TESTBENCH
    for key, value in {"CORE_CHECKS": checks(core), "REG_CHECKS": checks(regs),
                       "CORE_HALF": CORE_HALF_NS, "REG_HALF": REG_HALF_NS,
                       "CORE_RESET_CYCLES": CORE_RESET_CYCLES, "REG_RESET_CYCLES": REG_RESET_CYCLES,
                       "READY_TIMEOUT": READY_TIMEOUT_CYCLES}.items():
        bench = bench.replace(key, str(value))
    (work / "reset_x_tb.v").write_text(bench)

    # Compile and run
    run(["iverilog", "-g2012", "-o", work / "reset_x.vvp", "-s", "reset_x_tb", work / "reset_x_tb.v",
         work / "cells_L.v"] + sources, work / "compile.log")
    run(["vvp", "-n", work / "reset_x.vvp"], work / "simulate.log", work)
    log = (work / "simulate.log").read_text().splitlines()

    # Unknown samples summed up by output
    unknown = {}
    failures = []
    for line in log:
        if line.startswith("UNKNOWN"):
            name, at = re.match(r"UNKNOWN (.*) at (\S+) ns", line).groups()
            unknown.setdefault(name, []).append(float(at))
        elif line.startswith("FAIL"):
            failures.append(line)
        elif "$finish" not in line:
            print(line)
    for name, times in unknown.items():
        failures.append(f"FAIL {name} unknown in {len(times)} samples from {times[0]:.3f} to {times[-1]:.3f} ns")
    if not any(line.startswith("checked") for line in log):
        failures.append("FAIL the simulation ended early")
    for failure in failures:
        print(failure)
    print(f"reset check: {len(core + regs)} control outputs, {time.time() - started:.0f} s")
    print(f"{'FAIL' if failures else 'PASS'} reset_x")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
