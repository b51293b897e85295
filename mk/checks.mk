# The project's own checks beside the sign-off command: scan shift, reset, top floorplan, SLVT share
#
# The databases are not prerequisites, so that a check never starts a flow run. Build them first
# (make top-place), or point CHECK_SLICE_DB and CHECK_TOP_DB at the final databases.

CHECKS_DIR := build/checks
CHECK_SLICE_DB ?= build/csb_slice/3_place/3_place.odb
CHECK_TOP_DB ?= build/emuwren_csb/3_place/3_place.odb
CHECK_OPENROAD := openroad -python -no_splash -exit

.PHONY: check-mutant-proofs checks check-scan check-scan-slice check-scan-top check-reset check-top-floorplan \
  checks-bad-inputs check-scan-bad check-top-floorplan-bad check-vt-synth check-vt-final

checks: check-scan check-reset check-top-floorplan

# Scan shift through every chain; at the top the slice instances are simulated with the slice netlist
check-scan: check-scan-slice check-scan-top

check-scan-slice:
	python3 scripts/scan_shift.py --level csb_slice --database $(CHECK_SLICE_DB)

check-scan-top:
	python3 scripts/scan_shift.py --level emuwren_csb --database $(CHECK_TOP_DB) --slice-database $(CHECK_SLICE_DB)

# Four-state reset simulation of the RTL
check-reset:
	python3 scripts/check_reset.py

# Plain channels between the slices and the south-edge pin order
check-top-floorplan:
	$(CHECK_OPENROAD) scripts/check_top_floorplan.py $(CHECK_TOP_DB) --south-pins $(TOP_SOUTH_PINS)

# SLVT share of each level, with the SRAMs and the slice instances counted apart as macros. The final
# stage writes no Verilog netlist, so the final cells are read from the DEF written beside its database.
VT_MACROS = $(SLICE) $(SRAM_DATA_MASTER) $(SRAM_STATE_MASTER)
CHECK_VT = python3 scripts/check_vt_mix.py $(addprefix --macro ,$(VT_MACROS))

check-vt-synth:
	$(CHECK_VT) $(SLICE_DIR)/1_synth/synth.v $(TOP_DIR)/1_synth/synth.v

check-vt-final:
	$(CHECK_VT) $(SLICE_DIR)/6_final/final.def $(TOP_DIR)/6_final/final.def

# Proofs that the surviving mutants change no port behaviour (formal/README.rst); their variants that
# must fail are in tests/run_bad_inputs.sh
check-mutant-proofs:
	python3 formal/run_proof.py reg_port ready_seen_in_request --task prove
	python3 formal/run_proof.py state_pipe_lemmas as_designed --task prove --depth 4
	python3 formal/run_proof.py init_drain as_designed --task prove

# Bad inputs that need a database; the reset check's bad input is in tests/run_bad_inputs.sh
checks-bad-inputs: check-scan-bad check-top-floorplan-bad

check-scan-bad: check-scan-slice
	python3 tests/cases/broken_scan_chain.py $(CHECKS_DIR)/scan/csb_slice/csb_slice.v \
	  build/csb_slice/3_place/scan_chains.txt $(CHECKS_DIR)/scan_cut/csb_slice.v --chain 3
	! python3 scripts/scan_shift.py --level csb_slice --database $(CHECK_SLICE_DB) \
	  --netlist $(CHECKS_DIR)/scan_cut/csb_slice.v --work $(CHECKS_DIR)/scan_cut > $(CHECKS_DIR)/scan_cut/check.log 2>&1
	grep "^FAIL chain 3: scan_out stays unknown" $(CHECKS_DIR)/scan_cut/check.log
	python3 tests/cases/broken_scan_chain.py $(CHECKS_DIR)/scan/csb_slice/csb_slice.v \
	  build/csb_slice/3_place/scan_chains.txt $(CHECKS_DIR)/scan_swap/csb_slice.v --chain 5 --swap
	! python3 scripts/scan_shift.py --level csb_slice --database $(CHECK_SLICE_DB) \
	  --netlist $(CHECKS_DIR)/scan_swap/csb_slice.v --work $(CHECKS_DIR)/scan_swap > $(CHECKS_DIR)/scan_swap/check.log 2>&1
	grep "^FAIL chain 5: 1 flops shifted" $(CHECKS_DIR)/scan_swap/check.log
	@echo "scan_shift.py rejected the cut chain and the swapped scan inputs"

check-top-floorplan-bad:
	mkdir -p $(CHECKS_DIR)/top_floorplan_bad
	python3 tests/cases/swapped_south_pins.py $(TOP_SOUTH_PINS) $(CHECKS_DIR)/top_floorplan_bad/south.txt
	! $(CHECK_OPENROAD) scripts/check_top_floorplan.py $(CHECK_TOP_DB) \
	  --south-pins $(CHECKS_DIR)/top_floorplan_bad/south.txt > $(CHECKS_DIR)/top_floorplan_bad/pins.log 2>&1
	grep "^FAIL 2 south-edge pins out of order" $(CHECKS_DIR)/top_floorplan_bad/pins.log
	$(CHECK_OPENROAD) tests/cases/moved_slice.py $(CHECK_TOP_DB) $(CHECKS_DIR)/top_floorplan_bad/moved_slice.odb
	! $(CHECK_OPENROAD) scripts/check_top_floorplan.py $(CHECKS_DIR)/top_floorplan_bad/moved_slice.odb \
	  --south-pins $(TOP_SOUTH_PINS) > $(CHECKS_DIR)/top_floorplan_bad/slice.log 2>&1
	grep "^FAIL plain channel between u_slice0 and u_slice2" $(CHECKS_DIR)/top_floorplan_bad/slice.log
	@echo "check_top_floorplan.py rejected the swapped pins and the moved slice"
