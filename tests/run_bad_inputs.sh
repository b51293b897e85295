#!/usr/bin/env bash
# Each of the project's own checks must fail on its bad input in tests/cases.
set -u
cd "$(dirname "$0")/.."
status=0

expect_fail() {
  local name="$1"
  shift
  if "$@" >/tmp/bad_input.$$.log 2>&1; then
    echo "FAIL $name: passed a bad input"
    cat /tmp/bad_input.$$.log
    status=1
  else
    echo "ok   $name: rejected its bad input"
  fi
  rm -f /tmp/bad_input.$$.log
}

# As expect_fail, but the output must also name the fault, so that a bad input fails on its own fault
expect_fail_for() {
  local name="$1"
  local fault="$2"
  shift 2
  if "$@" >/tmp/bad_input.$$.log 2>&1; then
    echo "FAIL $name: passed a bad input"
    cat /tmp/bad_input.$$.log
    status=1
  elif grep -q -- "$fault" /tmp/bad_input.$$.log; then
    echo "ok   $name: rejected its bad input"
  else
    echo "FAIL $name: rejected its bad input without naming its fault ($fault)"
    cat /tmp/bad_input.$$.log
    status=1
  fi
  rm -f /tmp/bad_input.$$.log
}

expect_pass() {
  local name="$1"
  local input="$2"
  shift 2
  if "$@" >/tmp/bad_input.$$.log 2>&1; then
    echo "ok   $name: passed $input"
  else
    echo "FAIL $name: rejected $input"
    cat /tmp/bad_input.$$.log
    status=1
  fi
  rm -f /tmp/bad_input.$$.log
}

# Threshold voltage mix of a netlist or DEF
vt_mix="python3 scripts/check_vt_mix.py"
expect_fail_for vt_mix "SLVT 75.00% of 4 cells" $vt_mix tests/cases/vt_mix_slvt_heavy.v
# No file of this name exists
expect_fail_for vt_mix_missing "cannot read it" $vt_mix tests/cases/vt_mix_missing.v
expect_fail_for vt_mix_empty "no module" $vt_mix tests/cases/vt_mix_empty.v
expect_fail_for vt_mix_no_cells "no kit cells" $vt_mix tests/cases/vt_mix_no_cells.v
expect_fail_for vt_mix_truncated "module without endmodule" $vt_mix tests/cases/vt_mix_truncated.v
expect_fail_for vt_mix_unknown_cell "1 instance of masters that are neither" $vt_mix tests/cases/vt_mix_unknown_cell.v
expect_fail_for vt_mix_undeclared_macro "unknown *1  fakeram_256x128" $vt_mix tests/cases/vt_mix_clean.v
expect_pass vt_mix_clean "its clean input" $vt_mix tests/cases/vt_mix_clean.v --macro fakeram_256x128
expect_fail_for vt_mix_def "SLVT 60.00% of 5 cells" $vt_mix tests/cases/vt_mix_slvt_heavy.def --macro fakeram_256x128
expect_pass vt_mix_def "the same DEF with a limit of 60%" $vt_mix tests/cases/vt_mix_slvt_heavy.def --macro fakeram_256x128 --max-slvt-pct 60

if python3 tests/cases/register_without_reset.py build/checks/reset_bad/csb_reg_port.sv >/dev/null; then
  expect_fail reset_x python3 scripts/check_reset.py --work build/checks/reset_bad \
    --replace rtl/top/csb_reg_port.sv=build/checks/reset_bad/csb_reg_port.sv
else
  echo "FAIL reset_x: no bad input made"
  status=1
fi

expect_fail flat_timing python3 scripts/flat_summary.py tests/cases/flat_negative_setup.rpt

expect_fail flat_timing_clock_report python3 scripts/flat_summary.py tests/cases/flat_missing_clock_report.rpt

expect_fail flat_timing_port_report python3 scripts/flat_summary.py tests/cases/flat_missing_port_report.rpt

expect_fail flat_timing_slew python3 scripts/flat_summary.py tests/cases/flat_slew_violation.rpt

# The clean figures pass, so each bad input fails on its own fault
if python3 scripts/flat_summary.py tests/cases/flat_clean.rpt >/dev/null; then
  echo "ok   flat_timing: passed its clean input"
else
  echo "FAIL flat_timing: rejected its clean input"
  status=1
fi

expect_fail credit_loops python3 scripts/check_credit_loops.py --log tests/cases/credit_loops_six_cycles.log

if python3 scripts/check_credit_loops.py --log tests/cases/credit_loops_six_cycles.log --max 6 >/dev/null; then
  echo "ok   credit_loops: passed the same log with a limit of 6 cycles"
else
  echo "FAIL credit_loops: rejected a 6-cycle loop with a limit of 6 cycles"
  status=1
fi

expect_fail credit_loop_causes python3 scripts/check_credit_loops.py --log tests/cases/credit_loops_without_cause.log

expect_fail reg_port_proof python3 formal/run_proof.py reg_port ready_seen_in_drain --task bmc --depth 60

expect_fail state_pipe_lemmas_proof python3 formal/run_proof.py state_pipe_lemmas w_write_responses --task prove --depth 4

expect_fail init_drain_proof python3 formal/run_proof.py init_drain drained_without_credits --task bmc --depth 200

exit $status
