# Full sign-off: both levels to GDS, the sign-off command at each level, flat timing and the own checks.
# It takes hours and runs outside CI.

FLAT_DIR := build/flat
FLAT_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS)
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: signoff signoff-slice signoff-top flat-timing

signoff: signoff-slice signoff-top flat-timing checks

signoff-slice: slice-final slice-views
	signoff run signoff/csb_slice.toml

signoff-top: top-final signoff-slice
	signoff run signoff/emuwren_csb.toml

$(FLAT_DIR)/%.spef: build/%/6_final/final.odb
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_SPEF=$@ OUTPUT_VERILOG=$(FLAT_DIR)/$*.v RCX_RULES=$(RCX_RULES) \
	  openroad -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(FLAT_DIR)/$*.extract.log scripts/flat_extract.tcl

# One session for each mode and corner
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_DIR)/$(mode)_$(corner).rpt))

$(FLAT_DIR)/%.rpt: $(FLAT_DIR)/csb_slice.spef $(FLAT_DIR)/emuwren_csb.spef $(SLOW_LIBS) $(FAST_LIBS)
	SLICE_VERILOG=$(FLAT_DIR)/csb_slice.v TOP_VERILOG=$(FLAT_DIR)/emuwren_csb.v \
	  SLICE_SPEF=$(FLAT_DIR)/csb_slice.spef TOP_SPEF=$(FLAT_DIR)/emuwren_csb.spef \
	  SDC_FILE=constraints/emuwren_csb.$(word 1,$(subst _, ,$*)).sdc \
	  LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $@ 2>&1 || true

flat-timing: $(FLAT_REPORTS)
	python3 scripts/flat_summary.py $(FLAT_REPORTS)
