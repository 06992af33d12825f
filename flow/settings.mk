DESIGN := pmh
FLOW_BUILD ?= build/flow
THREADS ?= 8
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE := asap7sc7p5t
VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
SC_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACROS := fakeram_256x128 fakeram7_64x256
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# cells kept out of mapping and repair
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TIE_HI := TIEHIx1_ASAP7_75t_L H
TIE_LO := TIELOx1_ASAP7_75t_L L
BUFFER_CELL := BUFx2_ASAP7_75t_L

# synth
CLOCK_PERIOD_PS := 1250
SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
ABC_SCRIPT := flow/abc_delay.script
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898
SLVT_MAX_PCT := 35

# floorplan
CORE_UTILIZATION := 50
# outline frozen with the RTL (runs/rtl_freeze.rst)
CORE_SIZE_UM := 436.5 145.5
ASPECT_RATIO := 3
REPAIR_BUFFERS := 10000
REPAIR_BUFFER_CELL := BUFx2_ASAP7_75t_L
CORE_MARGIN_UM := 1.08
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE_UM := 30
SENSOR_SIZE_UM := 25
SENSOR_X_FRACTION := 0.40
SENSOR_Y_FRACTION := 0.50
SENSOR_CLEARANCE_UM := 3
SENSOR_BLOCKED_LAYERS := M1 M2 M3 M4
PIN_LAYERS_WEST := M4 M6
PIN_LAYERS_EAST := M4 M6
PIN_LAYERS_SOUTH := M5 M7
SCAN_FLOP_MAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
TILE_PATTERNS := guest:g_cache[0].u_psc. hypervisor:g_cache[1].u_psc. nested:g_cache[2].u_psc.
FENCE_MODULES := pmh_walk_slots pmh_context pmh_scheduler

# pdn
SIGNAL_MIN_LAYER := M2
SIGNAL_MAX_LAYER := M7
CLOCK_MIN_LAYER := M4
POWER_LAYERS := M8 M9
SUPPLY_PIN_LAYER := M9

# place
PLACE_DENSITY := 0.60
PLACE_PAD_SITES := 1
REMOVE_SYNTH_BUFFERS := 0
GPL_KEEP_RESIZE_BELOW_OVERFLOW := 1.0
MAX_FANOUT := 24
PLACE_REPAIR_TNS_PCT := 10
SCAN_CORE_CHAINS := 15
SCAN_APB_CHAINS := 1
SETUP_SLACK_MARGIN_PS := 0

# clock tree, routing, final and hand-off views
TYPICAL_LIBS := $(call corner_libs,TT)
CLOCK_WIRE_LAYER := M5
CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
CTS_BUFFERS := BUFx12_ASAP7_75t_L
CTS_BUFFER_DISTANCE_UM := 60
MACRO_CLOCK_LEAD_PS := 60
MACRO_TAP_BUFFER := BUFx6f_ASAP7_75t_L
MACRO_TAP_REACH_UM := 160
MACRO_TAP_TOLERANCE_PS := 15
REPAIR_SETUP_MARGIN_PS := 10
REPAIR_HOLD_MARGIN_PS := 10
REPAIR_TNS_END_PCT := 10
# extraction after the detailed route raised slews over the placement estimates: 12 pins of route_b1 ended
# between 320 and 374 ps at SS (runs/signoff_b1.rst), so repair after the tree aims this far below the limit
REPAIR_SLEW_MARGIN_PCT := 20
# M2 and M3 keep room for pin access; 0.65 and 0.45 there left r3's global route overflowing after 50
# congestion iterations, where these cleared it within 10 (runs/route_r3.rst)
ROUTE_LAYER_ADJUSTMENTS := M2:0.50 M3:0.35 M4:0.10 M5:0.10 M6:0.10 M7:0.10
ROUTE_REPAIR_LIMIT_PS := -400
ROUTE_SETUP_LIMIT_PS := -30
ROUTE_HOLD_LIMIT_PS := -10
# mode shift on the global route (route_shift.tcl): the scan inputs' paths are buffered to this hold margin, above
# the ECO's 35 ps since the global route's estimate read r5's hold at FF about 10 ps better than extraction did
# (+9.6 against -0.2 ps, runs/route_r5.rst)
SHIFT_HOLD_MARGIN_PS := 45
# a register clock pin over this slew at SS on the global route's estimate gets a leaf buffer of its own: 5 ps
# under the ECO's 60 ps, for the estimate's error on a wire whose extracted slew read 78.3 ps at SS on r5
ROUTE_CLOCK_PIN_SLEW_PS := 55
ROUTE_MAX_VIOLATIONS := 0
DETAIL_ROUTE_END_ITER := 64
# the router peaked at 44.5 GB with 12 threads on r3 (runs/route_r3.rst)
DETAIL_ROUTE_THREADS ?= 12
# the ECO on the routed database swaps thresholds on extracted parasitics, so its margins are smaller than the
# earlier stages'; a cell is made slower for hold only with this much setup slack
ECO_SETUP_MARGIN_PS := 5
# the hold margin also covers the ports' reference clock pin (at_mean_arrival): the ECO's session, with both
# corners loaded, picks the pin nearest the mean of both, while sign-off, one corner a session, picks the fast
# corner's own; on r9 the ECO's pin arrived 6.5 ps later at FF than sign-off's, so the ECO read +5.0 ps hold
# where sign-off read -0.5 ps on mem_rsp_valid to u_mem_port.response_data[53] (runs/route_r9.rst)
ECO_HOLD_MARGIN_PS := 12
ECO_HOLD_SETUP_GUARD_PS := 30
# the hold ECO of mode shift buffers the scan inputs' paths to this margin on the extracted route; sign-off, with its
# 5% derate, read r5's worst such path 18 ps worse than the flow (-63.0 against -44.7 ps at SS)
ECO_HOLD_BUFFER_MARGIN_PS := 35
# a register clock pin over this slew at SS gets a leaf buffer of its own in the same ECO: the limit of the
# statement of work (section Targets) is 60 ps at TT, and SS slews are longer, so at SS it also catches every TT miss
# (r5: 78.3 ps at SS on the one pin over 60 ps at TT, then 54.5 ps on the next)
ECO_CLOCK_PIN_SLEW_PS := 60
ECO_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
# detailed routes of the ECO, each after a DRT-1231 stop has named one more net to route again
ECO_HOLD_ROUTE_ATTEMPTS := 6
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
