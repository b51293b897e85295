# Full sign-off: both levels to GDS, the sign-off command at each level, flat timing and the own checks.
# It takes hours and runs outside CI.

FLAT_DIR := $(BUILD_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_LIB_DIR := $(FLAT_DIR)/lib
flat_libs = $(patsubst $(BUILD_DIR)/lib/%,$(FLAT_LIB_DIR)/%,$(1)) $(MACRO_LIBS)
FLAT_LIBS_SS = $(call flat_libs,$(SLOW_LIBS))
FLAT_LIBS_TT = $(call flat_libs,$(TYPICAL_LIBS))
FLAT_LIBS_FF = $(call flat_libs,$(FAST_LIBS))
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: signoff signoff-slice signoff-top signoff-checks flat-timing check-credit-loops netlists handoff release

# Flags of both sign-off runs: 'make release' sets --release, under which an open item fails
SIGNOFF_FLAGS ?=

signoff: signoff-slice signoff-top flat-timing check-credit-loops signoff-checks

# The slice's run goes beside the top's routing, so it takes 4 cores
signoff-slice: slice-final slice-views
	signoff run signoff/csb_slice.toml -j 4 $(SIGNOFF_FLAGS)

signoff-top: top-final signoff-slice
	signoff run signoff/emuwren_csb.toml $(SIGNOFF_FLAGS)

# The own checks on both final databases. 'make checks' alone takes no database as a prerequisite, so
# under 'make -j' it would start before the flow had placed anything.
signoff-checks: slice-final top-final
	$(MAKE) check-vt-final
	$(MAKE) checks CHECK_SLICE_DB=$(SLICE_DIR)/6_final/final.odb CHECK_TOP_DB=$(TOP_DIR)/6_final/final.odb

# Release: the whole sign-off under the release bars, then the hand-off manifest
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff

$(FLAT_DIR)/%.spef: $(BUILD_DIR)/%/6_final/final.odb scripts/flat_extract.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_SPEF=$@ OUTPUT_VERILOG=$(FLAT_DIR)/$*.v RCX_RULES=$(RCX_RULES) \
	  openroad -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(FLAT_DIR)/$*.extract.log scripts/flat_extract.tcl

# Gate-level netlist and parasitics of each routed level, as handed over and as flat timing reads them
netlists: $(FLAT_DIR)/csb_slice.spef $(FLAT_DIR)/emuwren_csb.spef

# Manifest of the hand-off files with their SHA-256; fails on a missing file
handoff: netlists slice-views top-final
	python3 scripts/handoff_manifest.py --out $(BUILD_DIR)/handoff/manifest.txt

# The kit's clock gate has its only rising CLK to GCLK arc without a condition, beside falling arcs
# with conditions on ENA and SE. With scan_en held at 1 OpenSTA takes the falling arc whose condition
# holds as the one in force and disables the other, so no rising clock passes a gate in shift and the
# registers behind it go unchecked. The flat sessions read a copy without that condition, as the
# sign-off command does for its own sessions.
$(FLAT_LIB_DIR)/%.lib: $(BUILD_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# One session for each mode and corner. A session that stops early leaves an Error line in its report,
# on which the summary fails.
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

$(FLAT_DIR)/%.rpt: $(FLAT_DIR)/csb_slice.spef $(FLAT_DIR)/emuwren_csb.spef $(FLAT_LIBS_SS) $(FLAT_LIBS_TT) $(FLAT_LIBS_FF) \
  scripts/flat_timing.tcl constraints/emuwren_csb.func.sdc constraints/emuwren_csb.shift.sdc
	SLICE_VERILOG=$(FLAT_DIR)/csb_slice.v TOP_VERILOG=$(FLAT_DIR)/emuwren_csb.v \
	  SLICE_SPEF=$(FLAT_DIR)/csb_slice.spef TOP_SPEF=$(FLAT_DIR)/emuwren_csb.spef \
	  SDC_FILE=constraints/emuwren_csb.$(word 1,$(subst _, ,$*)).sdc \
	  LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" \
	  sta -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl > $@.log 2>&1 \
	  || echo "Error: the timing session stopped with status $$?" >> $@.log
	mv $@.log $@

flat-timing: $(FLAT_REPORTS)
	set -o pipefail; python3 scripts/flat_summary.py $(FLAT_REPORTS) | tee $(FLAT_DIR)/summary.txt

# Credit loops of the message channels in the bench's workload run, with a cause for every loop over four cycles
check-credit-loops:
	python3 scripts/check_credit_loops.py --work $(BUILD_DIR)/checks/credit_loops --jobs $(NUM_THREADS)
