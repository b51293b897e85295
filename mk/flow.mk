# Physical flow through placement for csb_slice and emuwren_csb

include flow/settings.mk

SLICE := csb_slice
TOP := emuwren_csb
SLICE_DIR := $(BUILD_DIR)/$(SLICE)
TOP_DIR := $(BUILD_DIR)/$(TOP)

SLICE_RTL = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
# The slice stands as a black box at the top, but slang still resolves the modules inside it
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(NUM_THREADS)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views top-synth top-floorplan \
  top-place top-cts top-route top-final ci-place FORCE
FORCE:

# A stage's stamp holds a hash of its scripts, its settings and the stamp of the stage before it. It is
# rewritten only when that hash changes, so make restarts from the first stage whose inputs changed.
# Each stamp names the one before it as a prerequisite, so that it is hashed after that one is renewed.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit Liberty, unpacked at run time
$(BUILD_DIR)/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@
$(BUILD_DIR)/lib/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Session environment of one level
level_env = DESIGN=$(1) STAGE_DIR=$(2) \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(3)" \
  LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(4)" FAST_CORNER_LIBS="$(FAST_LIBS) $(MACRO_LIBS) $(5)" \
  SDC_FILE=constraints/$(1).func.sdc

SYNTH_SETTINGS = $(VT_LIST) $(DONT_USE_CELLS) $(SYNTH_PERIOD) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF)
FLOORPLAN_SETTINGS = $(SCAN_SWAP) $(SLICE_UTILIZATION) $(SLICE_CORE) $(SLICE_ASPECT) $(SLICE_DATA_CHANNEL) $(SLICE_DATA_WEST) \
  $(SLICE_MACRO_HALO) $(SLICE_STATE_GAP) $(SLICE_STATE_EAST) $(SLICE_PIN_LAYERS) $(MACRO_ROW_HALO) \
  $(TOP_STRIP) $(TOP_CHANNEL) $(TOP_SPINE) $(TOP_SOUTH_PIN_LAYERS) $(TOP_WEST_PIN_LAYERS)
PLACE_SETTINGS = $(SCAN_CHAINS) $(SCAN_END_EXCLUDE) $(PLACE_DENSITY_SLICE) $(PLACE_DENSITY_TOP) $(NUM_THREADS)
CTS_SETTINGS = $(CTS_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CLOCK_BALANCE_PERCENTILE) \
  $(CLOCK_BALANCE_TOLERANCE) $(CLOCK_BALANCE_BUFFER) $(CLOCK_BALANCE_PASSES) \
  $(SETUP_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(HOLD_DELAY_CELLS) $(NUM_THREADS)
ROUTE_SETTINGS = $(MIN_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(SLICE_MAX_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) \
  $(ROUTING_ADJUSTMENT) $(NUM_THREADS)
DETAIL_ROUTE_SETTINGS = $(DECAP_CELLS) $(FILL_CELLS) $(DETAIL_ROUTE_ITERATIONS)
ECO_ROUTE_SETTINGS = $(ECO_HOLD_METHOD) $(ECO_NEAR_DISTANCE) $(ECO_NEAR_AROUND) $(ECO_SAVE_PRE_ROUTE) \
  $(ECO_DRC_REPORT_STEP) $(ECO_TRACK_BOUND)
ECO_SETTINGS = $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_ROUNDS) $(ECO_REROUTE) $(ECO_CHECK_ROUNDS) \
  $(ECO_HELD_ITERATIONS) $(ECO_ROUTE_SETTINGS) $(ROUTE_SETTINGS) $(DETAIL_ROUTE_SETTINGS)
FINAL_SETTINGS = $(GDS_ALLOW_EMPTY) $(CELL_GDS)

# Views of the slice for the top. The LEF holds the outline, the pins and obstructions over the whole
# outline on every layer up to the slice's top routing layer, all fixed at the slice's floorplan, so it is
# written from the placed slice and does not change with routing. The top is floorplanned and placed
# against that LEF and the placed slice's slow Liberty view (ideal clocks, estimated parasitics), so that
# it can start while the slice is routed; its tree and every later stage read the routed slice's views,
# whose clock insertion delay the tree balances against.
SLICE_VIEW_DB := $(SLICE_DIR)/6_final/final.odb
SLICE_VIEW_DIR := $(SLICE_DIR)/views
SLICE_PLACE_VIEW_DB := $(SLICE_DIR)/3_place/3_place.odb
SLICE_PLACE_VIEW_DIR := $(SLICE_DIR)/3_place/views
SLICE_LEF := $(SLICE_VIEW_DIR)/$(SLICE).lef

# ---------------------------------------------------------------- slice

$(SLICE_DIR)/1_synth/stamp: FORCE
	$(call stamp,$(SLICE_RTL) flow/synth.tcl,$(SYNTH_SETTINGS))

$(SLICE_DIR)/1_synth/synth.v: $(SLICE_DIR)/1_synth/stamp $(SLOW_LIBS)
	DESIGN=$(SLICE) STAGE_DIR=$(@D) VERILOG_FILES="$(SLICE_RTL)" SYNTH_BLACKBOXES="" SYNTH_KEEP_MODULES="" \
	  SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -E " cells$$|Chip area for module" $(@D)/synth_stat.txt | tail -2

$(SLICE_DIR)/2_floorplan/stamp: FORCE $(SLICE_DIR)/1_synth/stamp
	$(call stamp,$(SLICE_DIR)/1_synth/stamp flow/scan_swap.py flow/floorplan_slice.py \
	  flow/pdn_slice.tcl constraints/$(SLICE).func.sdc,$(FLOORPLAN_SETTINGS))

$(SLICE_DIR)/2_floorplan/2_floorplan.odb: $(SLICE_DIR)/2_floorplan/stamp $(SLICE_DIR)/1_synth/synth.v
	$(call level_env,$(SLICE),$(@D)) NETLIST=$(SLICE_DIR)/1_synth/synth.v OUTPUT_DB=$(@D)/2_1_scan.odb \
	  $(OPENROAD_PYTHON) flow/scan_swap.py > $(@D)/2_1_scan.log 2>&1
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$(@D)/2_1_scan.odb OUTPUT_DB=$@ \
	  $(OPENROAD_PYTHON) flow/floorplan_slice.py > $(@D)/2_2_floorplan.log 2>&1

$(SLICE_DIR)/3_place/stamp: FORCE $(SLICE_DIR)/2_floorplan/stamp
	$(call stamp,$(SLICE_DIR)/2_floorplan/stamp flow/open.tcl flow/global_place.tcl flow/scan_stitch.py \
	  flow/place.tcl flow/image.tcl,$(PLACE_SETTINGS))

$(SLICE_DIR)/3_place/3_1_global.odb: $(SLICE_DIR)/3_place/stamp $(SLICE_DIR)/2_floorplan/2_floorplan.odb
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$(SLICE_DIR)/2_floorplan/2_floorplan.odb OUTPUT_DB=$@ \
	  PLACE_DENSITY=$(PLACE_DENSITY_SLICE) $(OPENROAD) -log $(@D)/3_1_global.log flow/global_place.tcl

$(SLICE_DIR)/3_place/3_2_scan.odb: $(SLICE_DIR)/3_place/3_1_global.odb
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$< OUTPUT_DB=$@ SCAN_FIRST=0 \
	  $(OPENROAD_PYTHON) flow/scan_stitch.py > $(@D)/3_2_scan.log 2>&1

$(SLICE_DIR)/3_place/3_place.odb: $(SLICE_DIR)/3_place/3_2_scan.odb
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(OPENROAD) -log $(@D)/3_3_place.log flow/place.tcl
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$@ IMAGE=$(@D)/$(SLICE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -log $(@D)/3_4_image.log flow/image.tcl

$(SLICE_DIR)/4_cts/stamp: FORCE $(SLICE_DIR)/3_place/stamp
	$(call stamp,$(SLICE_DIR)/3_place/stamp flow/open_corners.tcl flow/report_corners.tcl flow/cts.tcl \
	  flow/clock_balance.tcl constraints/$(SLICE).func.sdc,$(CTS_SETTINGS))

$(SLICE_DIR)/4_cts/4_cts.odb: $(SLICE_DIR)/4_cts/stamp $(SLICE_DIR)/3_place/3_place.odb $(FAST_LIBS)
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$(SLICE_DIR)/3_place/3_place.odb OUTPUT_DB=$@ MACRO_CLOCK_LATENCY="" \
	  $(OPENROAD) -log $(@D)/4_cts.log flow/cts.tcl

$(SLICE_DIR)/5_route/stamp: FORCE $(SLICE_DIR)/4_cts/stamp
	$(call stamp,$(SLICE_DIR)/4_cts/stamp flow/open_corners.tcl flow/report_corners.tcl flow/global_route.tcl,$(ROUTE_SETTINGS))

# Routing after the repair has a stamp of its own, so that it restarts without a new repair
$(SLICE_DIR)/5_route/guides.stamp: FORCE $(SLICE_DIR)/5_route/stamp
	$(call stamp,$(SLICE_DIR)/5_route/stamp flow/route_guides.tcl flow/detail_route.tcl,$(DETAIL_ROUTE_SETTINGS))

$(SLICE_DIR)/5_route/5_1_grt.odb: $(SLICE_DIR)/5_route/stamp $(SLICE_DIR)/4_cts/4_cts.odb
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$(SLICE_DIR)/4_cts/4_cts.odb OUTPUT_DB=$@ \
	  MAX_ROUTING_LAYER=$(SLICE_MAX_ROUTING_LAYER) $(OPENROAD) -log $(@D)/5_1_grt.log flow/global_route.tcl

$(SLICE_DIR)/5_route/5_2_guides.odb: $(SLICE_DIR)/5_route/guides.stamp $(SLICE_DIR)/5_route/5_1_grt.odb
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$(@D)/5_1_grt.odb OUTPUT_DB=$@ \
	  MAX_ROUTING_LAYER=$(SLICE_MAX_ROUTING_LAYER) $(OPENROAD) -log $(@D)/5_2_guides.log flow/route_guides.tcl

$(SLICE_DIR)/5_route/5_3_route.odb: $(SLICE_DIR)/5_route/5_2_guides.odb
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$< OUTPUT_DB=$@ \
	  MAX_ROUTING_LAYER=$(SLICE_MAX_ROUTING_LAYER) $(OPENROAD) -log $(@D)/5_3_route.log flow/detail_route.tcl

# Hold ECO on the routed database; it changes nothing where hold is met. It runs beside the top's tree and
# routing (below), each with part of the cores.
$(SLICE_DIR)/5_route/eco.stamp: FORCE $(SLICE_DIR)/5_route/guides.stamp
	$(call stamp,$(SLICE_DIR)/5_route/guides.stamp flow/eco.py flow/eco_route.py,$(ECO_SETTINGS) $(SLICE_ECO_THREADS))

$(SLICE_DIR)/5_route/5_4_eco.odb: $(SLICE_DIR)/5_route/eco.stamp $(SLICE_DIR)/5_route/5_3_route.odb
	$(call level_env,$(SLICE),$(@D)) NUM_THREADS=$(SLICE_ECO_THREADS) \
	  INPUT_DB=$(SLICE_DIR)/5_route/5_3_route.odb OUTPUT_DB=$@ MAX_ROUTING_LAYER=$(SLICE_MAX_ROUTING_LAYER) \
	  openroad -python -no_splash -exit -threads $(SLICE_ECO_THREADS) flow/eco.py > $(@D)/5_4_eco.log 2>&1 \
	  || { tail $(@D)/5_4_eco.log; exit 1; }

$(SLICE_DIR)/6_final/stamp: FORCE $(SLICE_DIR)/5_route/eco.stamp
	$(call stamp,$(SLICE_DIR)/5_route/eco.stamp flow/final.tcl flow/stream_gds.py flow/image.tcl,$(FINAL_SETTINGS))

$(SLICE_DIR)/6_final/final.odb: $(SLICE_DIR)/6_final/stamp $(SLICE_DIR)/5_route/5_4_eco.odb
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$(SLICE_DIR)/5_route/5_4_eco.odb OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(@D)/final.def $(OPENROAD) -log $(@D)/6_final.log flow/final.tcl
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$@ IMAGE=$(@D)/$(SLICE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -log $(@D)/6_image.log flow/image.tcl

$(SLICE_DIR)/6_final/final.gds: $(SLICE_DIR)/6_final/final.odb
	$(call level_env,$(SLICE),$(@D)) INPUT_DEF=$(@D)/final.def OUTPUT_GDS=$@ GDS_FILES="$(CELL_GDS)" \
	  $(PYTHON_EXE) flow/stream_gds.py > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# Views of the slice for the top: LEF, and a Liberty view per corner, each written in a session of its own
SLICE_VIEWS := $(SLICE_LEF) $(foreach corner,SS TT FF,$(SLICE_VIEW_DIR)/$(SLICE)_$(corner).lib)

$(SLICE_LEF): $(SLICE_PLACE_VIEW_DB) flow/abstract.tcl
	@mkdir -p $(@D)
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$< VIEW=lef OUTPUT=$@ MAX_ROUTING_LAYER=$(SLICE_MAX_ROUTING_LAYER) \
	  $(OPENROAD) -log $(@D)/lef.log flow/abstract.tcl

%/csb_slice_SS.lib: VIEW_LIBS = $(SLOW_LIBS)
%/csb_slice_TT.lib: VIEW_LIBS = $(TYPICAL_LIBS)
%/csb_slice_FF.lib: VIEW_LIBS = $(FAST_LIBS)
define liberty_view
	@mkdir -p $(@D)
	$(call level_env,$(SLICE),$(@D)) LIBS="$(VIEW_LIBS) $(MACRO_LIBS)" INPUT_DB=$< VIEW=liberty \
	  CORNER=$* OUTPUT=$@ $(OPENROAD) -log $(@D)/liberty_$*.log flow/abstract.tcl
endef
$(SLICE_VIEW_DIR)/$(SLICE)_%.lib: $(SLICE_VIEW_DB) flow/abstract.tcl $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	$(liberty_view)
$(SLICE_PLACE_VIEW_DIR)/$(SLICE)_%.lib: $(SLICE_PLACE_VIEW_DB) flow/abstract.tcl $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	$(liberty_view)

# Views of the routed slice before its ECO. The top's tree and routing read them, so that they run beside
# the slice's ECO, whose reroute of every net took 1 h 54 min at 8 threads (R4) before it routed only the
# nets that it changed; the ECO adds hold buffers on data paths and changes no clock cell. The top's fix
# round and every later stage read the final views.
SLICE_ROUTE_VIEW_DB := $(SLICE_DIR)/5_route/5_3_route.odb
SLICE_ROUTE_VIEW_DIR := $(SLICE_DIR)/5_route/views
SLICE_ROUTE_SPEF := $(SLICE_ROUTE_VIEW_DIR)/$(SLICE).spef
SLICE_ROUTE_CLOCK := $(SLICE_ROUTE_VIEW_DIR)/$(SLICE)_clock.txt

$(SLICE_ROUTE_VIEW_DIR)/$(SLICE)_%.lib: $(SLICE_ROUTE_VIEW_DB) flow/abstract.tcl $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	$(liberty_view)

$(SLICE_ROUTE_SPEF): $(SLICE_ROUTE_VIEW_DB) scripts/flat_extract.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_SPEF=$@ OUTPUT_VERILOG=$(@D)/$(SLICE).v \
	  openroad -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(@D)/extract.log scripts/flat_extract.tcl

$(SLICE_ROUTE_CLOCK): $(SLICE_ROUTE_SPEF) scripts/clock_spread.tcl
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$(SLICE_ROUTE_VIEW_DB) SPEF=$(SLICE_ROUTE_SPEF) \
	  $(OPENROAD) -log $(@D)/clock.log scripts/clock_spread.tcl > /dev/null
	grep -A1 '^SPREAD' $(@D)/clock.log > $@

# Mean clock arrival at the slice's registers and SRAMs, which the top's tree balances against
SLICE_CLOCK := $(SLICE_VIEW_DIR)/$(SLICE)_clock.txt

$(SLICE_CLOCK): $(SLICE_VIEW_DB) scripts/clock_spread.tcl
	@mkdir -p $(@D)
	$(call level_env,$(SLICE),$(@D)) INPUT_DB=$< SPEF=$(SLICE_DIR)/6_final/final.spef \
	  $(OPENROAD) -log $(@D)/clock.log scripts/clock_spread.tcl > /dev/null
	grep -A1 '^SPREAD' $(@D)/clock.log > $@

slice-synth: $(SLICE_DIR)/1_synth/synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan/2_floorplan.odb
slice-place: $(SLICE_DIR)/3_place/3_place.odb
slice-views: $(SLICE_VIEWS) $(SLICE_CLOCK)
slice-cts: $(SLICE_DIR)/4_cts/4_cts.odb
slice-route: $(SLICE_DIR)/5_route/5_4_eco.odb
slice-final: $(SLICE_DIR)/6_final/final.odb $(SLICE_DIR)/6_final/final.gds

# Global placement and scan chains of the slice, with the checks that gate a landing
ci-place: $(SLICE_DIR)/3_place/3_2_scan.odb
	$(call level_env,$(SLICE),$(SLICE_DIR)/3_place) INPUT_DB=$< \
	  $(OPENROAD) -log $(SLICE_DIR)/3_place/ci_checks.log flow/ci_checks.tcl

# ---------------------------------------------------------------- top

TOP_MACRO_LEFS = $(SLICE_LEF)
TOP_PLACE_MACRO_LIBS = $(SLICE_PLACE_VIEW_DIR)/$(SLICE)_SS.lib
TOP_MACRO_LIBS = $(SLICE_VIEW_DIR)/$(SLICE)_SS.lib

$(TOP_DIR)/1_synth/stamp: FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl,$(SYNTH_SETTINGS))

$(TOP_DIR)/1_synth/synth.v: $(TOP_DIR)/1_synth/stamp $(SLOW_LIBS)
	DESIGN=$(TOP) STAGE_DIR=$(@D) VERILOG_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="$(SLICE)" SYNTH_KEEP_MODULES="" \
	  SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -E " cells$$|Chip area for module" $(@D)/synth_stat.txt | tail -2

# The top restarts from its floorplan when the slice's LEF changes, from placement when the placed
# slice's slow view changes, and from the clock tree when any of the routed slice's views does
$(TOP_DIR)/2_floorplan/stamp: FORCE $(TOP_DIR)/1_synth/stamp $(TOP_MACRO_LEFS)
	$(call stamp,$(TOP_DIR)/1_synth/stamp $(TOP_MACRO_LEFS) flow/scan_swap.py \
	  flow/floorplan_top.py flow/pdn_top.tcl $(TOP_SOUTH_PINS) constraints/$(TOP).func.sdc,$(FLOORPLAN_SETTINGS))

# The views come after the bar: their content counts through the stamps, not their dates
$(TOP_DIR)/2_floorplan/2_floorplan.odb: $(TOP_DIR)/2_floorplan/stamp $(TOP_DIR)/1_synth/synth.v | $(TOP_MACRO_LEFS) \
  $(TOP_PLACE_MACRO_LIBS)
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS),$(TOP_PLACE_MACRO_LIBS)) NETLIST=$(TOP_DIR)/1_synth/synth.v \
	  OUTPUT_DB=$(@D)/2_1_scan.odb $(OPENROAD_PYTHON) flow/scan_swap.py > $(@D)/2_1_scan.log 2>&1
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS),$(TOP_PLACE_MACRO_LIBS)) INPUT_DB=$(@D)/2_1_scan.odb OUTPUT_DB=$@ \
	  $(OPENROAD_PYTHON) flow/floorplan_top.py > $(@D)/2_2_floorplan.log 2>&1

$(TOP_DIR)/3_place/stamp: FORCE $(TOP_DIR)/2_floorplan/stamp $(TOP_PLACE_MACRO_LIBS)
	$(call stamp,$(TOP_DIR)/2_floorplan/stamp $(TOP_PLACE_MACRO_LIBS) flow/open.tcl flow/global_place.tcl flow/scan_stitch.py \
	  flow/place.tcl flow/image.tcl,$(PLACE_SETTINGS))

$(TOP_DIR)/3_place/3_1_global.odb: $(TOP_DIR)/3_place/stamp $(TOP_DIR)/2_floorplan/2_floorplan.odb
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS),$(TOP_PLACE_MACRO_LIBS)) INPUT_DB=$(TOP_DIR)/2_floorplan/2_floorplan.odb \
	  OUTPUT_DB=$@ PLACE_DENSITY=$(PLACE_DENSITY_TOP) $(OPENROAD) -log $(@D)/3_1_global.log flow/global_place.tcl

$(TOP_DIR)/3_place/3_2_scan.odb: $(TOP_DIR)/3_place/3_1_global.odb
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS),$(TOP_PLACE_MACRO_LIBS)) INPUT_DB=$< OUTPUT_DB=$@ \
	  SCAN_FIRST=32 $(OPENROAD_PYTHON) flow/scan_stitch.py > $(@D)/3_2_scan.log 2>&1

$(TOP_DIR)/3_place/3_place.odb: $(TOP_DIR)/3_place/3_2_scan.odb
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS),$(TOP_PLACE_MACRO_LIBS)) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(OPENROAD) -log $(@D)/3_3_place.log flow/place.tcl
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS),$(TOP_PLACE_MACRO_LIBS)) INPUT_DB=$@ IMAGE=$(@D)/$(TOP).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(@D)/3_4_image.log flow/image.tcl

# The top's tree is balanced against the slice's insertion delay, which its Liberty views carry. The tree
# and routing read the views of the slice before its ECO and run beside it with TOP_ROUTE_THREADS; the fix
# round and the final stage read the final views.
TOP_FAST_MACRO_LIBS = $(SLICE_VIEW_DIR)/$(SLICE)_FF.lib
TOP_ROUTE_MACRO_LIBS = $(SLICE_ROUTE_VIEW_DIR)/$(SLICE)_SS.lib
TOP_ROUTE_FAST_MACRO_LIBS = $(SLICE_ROUTE_VIEW_DIR)/$(SLICE)_FF.lib
TOP_ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
top_route_env = $(call level_env,$(TOP),$(1),$(TOP_MACRO_LEFS),$(TOP_ROUTE_MACRO_LIBS),$(TOP_ROUTE_FAST_MACRO_LIBS)) \
  NUM_THREADS=$(TOP_ROUTE_THREADS)

$(TOP_DIR)/4_cts/stamp: FORCE $(TOP_DIR)/3_place/stamp $(TOP_ROUTE_MACRO_LIBS) $(TOP_ROUTE_FAST_MACRO_LIBS) $(SLICE_ROUTE_CLOCK)
	$(call stamp,$(TOP_DIR)/3_place/stamp flow/open_corners.tcl flow/report_corners.tcl flow/cts.tcl \
	  flow/clock_balance.tcl constraints/$(TOP).func.sdc $(TOP_ROUTE_MACRO_LIBS) $(TOP_ROUTE_FAST_MACRO_LIBS) \
	  $(SLICE_ROUTE_CLOCK),$(CTS_SETTINGS) $(TOP_HOLD_BUFFER_PERCENT) $(TOP_ROUTE_THREADS))

$(TOP_DIR)/4_cts/4_cts.odb: $(TOP_DIR)/4_cts/stamp $(TOP_DIR)/3_place/3_place.odb $(FAST_LIBS)
	$(call top_route_env,$(@D)) \
	  INPUT_DB=$(TOP_DIR)/3_place/3_place.odb OUTPUT_DB=$@ HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) \
	  MACRO_CLOCK_LATENCY="$(SLICE) $$(awk '$$1 == "SPREAD" && $$3 == "all" {print $$11}' $(SLICE_ROUTE_CLOCK))" \
	  $(TOP_ROUTE_OPENROAD) -log $(@D)/4_cts.log flow/cts.tcl

$(TOP_DIR)/5_route/stamp: FORCE $(TOP_DIR)/4_cts/stamp
	$(call stamp,$(TOP_DIR)/4_cts/stamp flow/open_corners.tcl flow/report_corners.tcl flow/global_route.tcl,$(ROUTE_SETTINGS) \
	  $(TOP_ROUTE_HOLD_MARGIN))

# Routing after the repair has a stamp of its own, so that it restarts without a new repair
$(TOP_DIR)/5_route/guides.stamp: FORCE $(TOP_DIR)/5_route/stamp
	$(call stamp,$(TOP_DIR)/5_route/stamp flow/route_guides.tcl flow/detail_route.tcl,$(DETAIL_ROUTE_SETTINGS))

$(TOP_DIR)/5_route/5_1_grt.odb: $(TOP_DIR)/5_route/stamp $(TOP_DIR)/4_cts/4_cts.odb
	$(call top_route_env,$(@D)) \
	  INPUT_DB=$(TOP_DIR)/4_cts/4_cts.odb OUTPUT_DB=$@ MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) \
	  $(TOP_ROUTE_OPENROAD) -log $(@D)/5_1_grt.log flow/global_route.tcl

$(TOP_DIR)/5_route/5_2_guides.odb: $(TOP_DIR)/5_route/guides.stamp $(TOP_DIR)/5_route/5_1_grt.odb
	$(call top_route_env,$(@D)) \
	  INPUT_DB=$(@D)/5_1_grt.odb OUTPUT_DB=$@ MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(TOP_ROUTE_OPENROAD) -log $(@D)/5_2_guides.log flow/route_guides.tcl

$(TOP_DIR)/5_route/5_3_route.odb: $(TOP_DIR)/5_route/5_2_guides.odb
	$(call top_route_env,$(@D)) \
	  INPUT_DB=$< OUTPUT_DB=$@ MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(TOP_ROUTE_OPENROAD) -log $(@D)/5_3_route.log flow/detail_route.tcl

# Sign-off fix round on the routed top: slew, clock slew and hold misses with their own margins, then
# one detailed route of the changed nets (flow/eco_route.py). The top has no hold ECO (flow/eco.py, which
# the slice keeps) before it: at 8 threads that stage's reroute of every net took 1 h 30 min at the top
# (T6) and the fix round's 1 h 54 min (S11), and the fix round's hold margins are wider than the ECO's,
# so the one round does both. An endpoint that the
# ECO's buffer and then the fix round's would each have taken gets two buffers in series here.
ECO_FIX_SETTINGS = $(ECO_FIX_HOLD_SLOW) $(ECO_FIX_HOLD_FAST) $(ECO_FIX_PORT_HOLD_FAST) $(ECO_FIX_SIBLING_HOLD) \
  $(ECO_FIX_HOLD_SERIES) $(ECO_FIX_CLOCK_BUFFER_HOLD) $(ECO_FIX_SLEW) $(ECO_FIX_CLOCK_SLEW) $(ECO_FIX_SLEW_BUFFER) $(ECO_FIX_REPEATER_SPACING) \
  $(ECO_FIX_CLOCK_BUFFER) $(ECO_HOLD_BUFFER) $(ECO_FIX_REROUTE) $(ECO_FIX_CHECK_ROUNDS) $(ECO_FIX_HELD_ITERATIONS) \
  $(ECO_ROUTE_SETTINGS) $(ROUTE_SETTINGS) $(DETAIL_ROUTE_SETTINGS)

$(TOP_DIR)/5_route/fix.stamp: FORCE $(TOP_DIR)/5_route/guides.stamp $(TOP_MACRO_LIBS) $(TOP_FAST_MACRO_LIBS)
	$(call stamp,$(TOP_DIR)/5_route/guides.stamp flow/eco_fix.py flow/eco_route.py $(TOP_MACRO_LIBS) $(TOP_FAST_MACRO_LIBS),$(ECO_FIX_SETTINGS))

$(TOP_DIR)/5_route/5_5_fix.odb: $(TOP_DIR)/5_route/fix.stamp $(TOP_DIR)/5_route/5_3_route.odb
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS),$(TOP_FAST_MACRO_LIBS)) \
	  INPUT_DB=$(TOP_DIR)/5_route/5_3_route.odb OUTPUT_DB=$@ MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(OPENROAD_PYTHON) flow/eco_fix.py > $(@D)/5_5_fix.log 2>&1 || { tail $(@D)/5_5_fix.log; exit 1; }

$(TOP_DIR)/6_final/stamp: FORCE $(TOP_DIR)/5_route/fix.stamp
	$(call stamp,$(TOP_DIR)/5_route/fix.stamp flow/final.tcl flow/stream_gds.py flow/image.tcl,$(FINAL_SETTINGS))

$(TOP_DIR)/6_final/final.odb: $(TOP_DIR)/6_final/stamp $(TOP_DIR)/5_route/5_5_fix.odb
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS),$(TOP_FAST_MACRO_LIBS)) \
	  INPUT_DB=$(TOP_DIR)/5_route/5_5_fix.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/final.def \
	  $(OPENROAD) -log $(@D)/6_final.log flow/final.tcl
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS)) INPUT_DB=$@ IMAGE=$(@D)/$(TOP).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(@D)/6_image.log flow/image.tcl

# The slice's GDS holds its cells, so the top's stream takes it beside the kit's cells
$(TOP_DIR)/6_final/final.gds: $(TOP_DIR)/6_final/final.odb $(SLICE_DIR)/6_final/final.gds
	$(call level_env,$(TOP),$(@D),$(TOP_MACRO_LEFS)) INPUT_DEF=$(@D)/final.def OUTPUT_GDS=$@ \
	  GDS_FILES="$(CELL_GDS) $(SLICE_DIR)/6_final/final.gds" \
	  $(PYTHON_EXE) flow/stream_gds.py > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

top-synth: $(TOP_DIR)/1_synth/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan/2_floorplan.odb
top-place: $(TOP_DIR)/3_place/3_place.odb
top-cts: $(TOP_DIR)/4_cts/4_cts.odb
top-route: $(TOP_DIR)/5_route/5_5_fix.odb
top-final: $(TOP_DIR)/6_final/final.odb $(TOP_DIR)/6_final/final.gds
