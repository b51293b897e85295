# Flow settings by stage, for both levels

# Run. Routing results may depend on the thread count, so every stage's is fixed: 14 of the machine's 15
# cores, but 8 for the slice's ECO and 7 for the top's tree and routing, which run side by side. At 8
# threads throughout, the slice and the top took about 8 h 40 min from synthesis to GDS, 7 h 50 min of it
# in detailed routing (R4, T6 and S11). The router keeps 14 threads only about half busy (6 h 27 min of
# CPU in 58 min for the slice, V1) and 8 about three quarters (7 h 02 min in 1 h 08 min, R4), so two
# routers side by side finish sooner than one after the other.
NUM_THREADS ?= 14
SLICE_ECO_THREADS := 8
TOP_ROUTE_THREADS := 7
BUILD_DIR ?= build
export NUM_THREADS

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export SRAM_DATA_MASTER := fakeram_256x128
export SRAM_STATE_MASTER := fakeregfile_128x64
MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SRAM_DATA_MASTER).lef $(PLATFORM_DIR)/lef/$(SRAM_STATE_MASTER).lef
MACRO_LIBS := $(KIT_LIB_DIR)/$(SRAM_DATA_MASTER).lib $(KIT_LIB_DIR)/$(SRAM_STATE_MASTER).lib

# Threshold voltages: the first gives the flops and clock buffers. RVT is loaded only for the port
# driver that the constraints name, and is never placed.
VT_LIST ?= LVT
VT_TAG = $(patsubst %VT,%,$(1))
CELL_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
LIB_NAMES = asap7sc7p5t_AO_$(1)_$(2)_nldm_211120 asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122 \
            asap7sc7p5t_OA_$(1)_$(2)_nldm_211120 asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120 \
            asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123
CORNER_LIBS = $(foreach vt,$(VT_LIST),$(addprefix $(BUILD_DIR)/lib/,$(addsuffix .lib,$(call LIB_NAMES,$(vt),$(1))))) \
              $(BUILD_DIR)/lib/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib
SLOW_LIBS = $(call CORNER_LIBS,SS)
FAST_LIBS = $(call CORNER_LIBS,FF)
TYPICAL_LIBS = $(call CORNER_LIBS,TT)
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Synthesis: flops map to DFFHQN, whose scan twin is SDFH
export SYNTH_PERIOD := 1176
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.898
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L
export TIELO_CELL := TIELOx1_ASAP7_75t_L
export BUFFER_CELL := BUFx2_ASAP7_75t_L

# Scan
export SCAN_CHAINS := 8
export SCAN_SWAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_END_EXCLUDE := *sync.stage1*

# Floorplan: slice
export SLICE_UTILIZATION := 0.52
# Core frozen with the RTL: 2,770.2 um2 of cells and 6,179.7 um2 of SRAM over 114.912 x 149.580 um is
# 52.1% (the netlist of the RTL freeze; floorplan log)
export SLICE_CORE := 114.912 149.580
export SLICE_ASPECT := 1.303
export SLICE_DATA_CHANNEL := 10.0
# An 8 um column east of the data row overflowed in global routing after hold repair (5,209 overflows
# at the data beat's pins); 6 um west of the row leaves it 12 um
export SLICE_DATA_WEST := 6.0
export SLICE_MACRO_HALO := 1.0
export SLICE_STATE_GAP := 20.0
export SLICE_STATE_EAST := 12.0
export SLICE_PIN_LAYERS := M4 M6

# Floorplan: top
export TOP_STRIP := 14.0
export TOP_CHANNEL := 12.0
export TOP_SPINE := 40.0
export TOP_SOUTH_PINS := pins/emuwren_csb.south.txt
export TOP_SOUTH_PIN_LAYERS := M5 M7
export TOP_WEST_PIN_LAYERS := M4 M6

# Rows stop this far from a macro, and each row piece gets taps of its own
export MACRO_ROW_HALO := 1.08

# Placement
export PLACE_DENSITY_SLICE := 0.62
export PLACE_DENSITY_TOP := 0.55

# Clock tree: LVT buffers, clock wires estimated on M5
export CTS_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
# Branches behind clock gates come out up to 60 ps ahead of the ungated registers. Each branch whose
# mean arrival is more than 10 ps ahead of the 90th percentile gets a clock buffer in front, up to five.
export CLOCK_BALANCE_PERCENTILE := 90
export CLOCK_BALANCE_TOLERANCE := 10
export CLOCK_BALANCE_BUFFER := BUFx12_ASAP7_75t_L
export CLOCK_BALANCE_PASSES := 5

# Repair after the tree, in ps. The setup margin covers what global routing adds over the placement
# estimate. Slews are held below 60% of the library's limit, since long nets near the limit cost 100 ps
# and more a stage. Hold inside a slice reads 4 to 6 ps worse in flat timing than alone, so the tree
# and global routing repair to 8 ps; each point of margin costs the slice about 150 buffers, and 15 ps
# gave 5,109 at the tree where 5 ps gave 3,174 (placed slice, before balancing).
export SETUP_MARGIN := 60
export SLEW_MARGIN := 40
export CAP_MARGIN := 20
export HOLD_MARGIN := 8
export HOLD_BUFFER_PERCENT := 30
# Hold repair with the delay cells and a 60 ps setup margin took 1,614 buffers at the balanced slice's
# tree, where plain buffers took 3,208; without the setup margin the delay cells cost 70 ps of setup
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# The top's trace inputs have a minimum input delay of 0 at the registers' mean clock arrival, and its
# tree spreads 80 ps around that mean, so every trace input bit on a late register needs hold
# buffers; at 30% the repair stopped at 9,151 buffers (RSZ-0060)
export TOP_HOLD_BUFFER_PERCENT := 70
# The top's hold repair at global routing reroutes globally after every buffer: at 15 ps it took 2 h 20 min
# for 470 buffers on 538 endpoints (T3), and on the rebuilt top at 5 ps it had not ended after 35 minutes
# on a fast-corner WNS of -6.6 ps (TNS -43.9 ps). Only misses beyond -10 ps are repaired there; the ECO
# on the routed database, whose extraction is the better estimate, takes every endpoint under its margin.
TOP_ROUTE_HOLD_MARGIN := -10
# The slice's ECO is not avoided by a wider margin here: at 14 ps global routing took 600 hold buffers
# (41 at 8 ps), and routing still took u_data_path.d0_tag[22] to -1.7 ps at SS, so the ECO took 4
# endpoints and rerouted every net (V1). The ECO runs beside the top's routing instead (mk/flow.mk).

# Routing: signals from M2, slices up to M6 and the top up to M7; M8 and M9 carry power
export MIN_ROUTING_LAYER := M2
export MIN_CLOCK_ROUTING_LAYER := M4
SLICE_MAX_ROUTING_LAYER := M6
TOP_MAX_ROUTING_LAYER := M7
# The platform's 0.25 left 386 overflows once hold repair had added its buffers, at the east pins
# and beside the shadow SRAMs
export ROUTING_ADJUSTMENT := 0.15
export DETAIL_ROUTE_ITERATIONS := 64
# Hold ECO on the routed database: the routed slice missed hold at FF by 1.2 ps on two scan inputs
export ECO_HOLD_MARGIN := 5
# One buffer before each pin: about 10 ps at FF, and none of the endpoints is near its setup limit
export ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_L
# On the rebuilt slice (T5) the first round took hold at FF from +1.0 to +3.2 ps and the second to
# +3.8 ps, so one is run. The top runs no ECO of this kind; its fix round below takes the hold misses.
export ECO_ROUNDS := 1
# How the slice's hold ECO (ECO_) and the top's fix round (ECO_FIX_) route (flow/eco_route.py,
# runs/e1_kept_wire_eco.rst): every signal net again (all), which took 1 h 26 min at the slice and 57 min
# for the top's whole fix round in release 1.0, or only the nets that they changed (changed), holding
# every other wire as a special wire (ECO_HOLD_METHOD = special). Held routes alone left corner spacing
# misses against held wires; with check rounds, each route and the router's own checker run in sessions
# of their own and the held nets that a violation names are routed in the next route: on 1.0's slice
# four routes ended with no such violation, clean at sign-off, and two other nets rerouted (E1). Where
# violations are left after the last round, every net is routed again. At the top, held wires over the
# new buffers' pins left 37 shorts, and the fix round routes every net.
export ECO_REROUTE := changed
export ECO_CHECK_ROUNDS := 6
# Passes of each held route but the last (0: DETAIL_ROUTE_ITERATIONS)
export ECO_HELD_ITERATIONS := 0
export ECO_FIX_REROUTE := all
export ECO_FIX_CHECK_ROUNDS := 0
export ECO_FIX_HELD_ITERATIONS := 0
export ECO_HOLD_METHOD := special
# Nets with a wire within this distance (um, 0 for none) of the changed nets' guides (or of the cells on
# them: ECO_NEAR_AROUND = cells) are routed with the changed nets rather than held
export ECO_NEAR_DISTANCE := 0
export ECO_NEAR_AROUND := guides
# 1 writes each round's database before its detailed route, for scripts/eco_route_probe.py
export ECO_SAVE_PRE_ROUTE := 0
# The router's violations are written after every pass of an ECO's detailed route
export ECO_DRC_REPORT_STEP := 1
# Endpoints within this hold slack (ps) before a round are followed through it, to show how far the
# ones that get no buffer move
export ECO_TRACK_BOUND := 30
# The top's sign-off fix round (flow/eco_fix.py). T6's sign-off run (S8) missed hold by
# 3.4 ps at SS on a slice output into the report merger, data slew by 6.5 ps (326.5 against 320 ps) on a
# 198 um scan output wire, and clock slew at TT by 1.5 ps (61.5 against 60 ps) on one flop 60 um from
# its leaf buffer. The ECO's reroute of every net moved untouched endpoints' hold by up to 9 ps, hence the
# wider hold margins. 300 ps data slew at SS is 94% of the limit; 50 ps clock slew at SS took only that
# flop (66.3 ps at SS; the next was 39.6 ps).
export ECO_FIX_HOLD_SLOW := 12
export ECO_FIX_HOLD_FAST := 8
# 8 ps and the 12.4 ps by which sign-off's FF reference for the port budgets came earlier (S8)
export ECO_FIX_PORT_HOLD_FAST := 21
# Loads of a buffered net within this of the margin share its buffer: in S9 a load's hold fell by 14 ps
# when a buffer took its sibling off the net
export ECO_FIX_SIBLING_HOLD := 20
# A group under this (ps) at either corner gets two hold buffers in series: one gives about 10 ps at FF,
# and an endpoint under 0 ps would stay under the 8 ps FF margin behind one. The top of T6 was routed
# with hold at -6.5 ps at SS and -8.4 ps at FF before any ECO.
export ECO_FIX_HOLD_SERIES := 0
# Data inputs of a register that gets a clock buffer, under this as read before the reroute, get one hold
# buffer per 10 ps under it, two to four: in V1 such a scan input fell from +23.3 to -10.8 ps at FF
export ECO_FIX_CLOCK_BUFFER_HOLD := 50
export ECO_FIX_SLEW := 300
export ECO_FIX_CLOCK_SLEW := 50
export ECO_FIX_SLEW_BUFFER := BUFx4_ASAP7_75t_L
# A repeater every 100 um: unbuffered, a BUFx24 gave 1,141 ps over 472 um to a slice's scan input, and a
# BUFx24 755 ps over 336 um of routed wire to a repeater's input (S9)
export ECO_FIX_REPEATER_SPACING := 100
export ECO_FIX_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
export DECAP_CELLS := DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# Final: extraction and GDS
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
# The kit's SRAMs have no layout
export GDS_ALLOW_EMPTY := fake.*
