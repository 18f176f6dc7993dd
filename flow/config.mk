# Warehou-NPD flow settings, by stage

DESIGN := npd_detector
FLOW_DIR := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS := 8

# Kit views
# Flops and clock buffers come from the first flavor listed.
VT_TAGS := L R SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
corner_libs = $(foreach vt,$(VT_TAGS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
# The clock tree and closure stages also load the typical corner, at which
# the clock-pin slew limit applies.
TYPICAL_LIBS := $(call corner_libs,TT)

# Cells kept out of synthesis and repair
# The x1p and xp sizes crowd the pins, DFFHQx4 has no scan twin, and the scan
# flops, clock gates, latches and set/reset flops are placed by hand or not at all.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Synthesis
# ABC maps to the 1250 ps period less about 250 ps for uncertainty,
# clock-to-output, setup and the 5% derate.
ABC_DELAY_PS := 1000
LOOP_MODULES := acs_radix4 survivor_exchange
LOOP_DELAY_PS := 700
LOOP_ADDER := kogge-stone
ABC_DRIVER := BUFx2_ASAP7_75t_R
ABC_LOAD_FF := 3.9

# Floorplan
# The outline is the specification's: 1.6:1 at 52% utilization of the cells
# and macros after the clock tree and hold repair, measured at 12,913 um2 in
# the first full pass. That is a core of 3,703 sites by 460 rows (199.962 x
# 124.200 um) and a die of 202.122 x 126.360 um (25,540 um2). The floorplan
# stage still prints its own estimate from CORE_UTILIZATION beside it.
CORE_SITES := 3703
CORE_ROWS := 460
CORE_UTILIZATION := 0.52
DIE_ASPECT := 1.6
CORE_MARGIN_UM := 1.08
POST_PLACE_GROWTH := 0.12
MACRO_HALO_UM := 1.08
HOLD_ROOM_UM := 6.48
EAST_END_FRACTION := 0.1
PIN_LAYER_EAST_WEST := M4
PIN_LAYER_NORTH_SOUTH := M5

# Routing
# Signals stay on M1 to M7, and M8 and M9 carry the supply.
SIGNAL_LAYERS := M2 M7
CLOCK_LAYERS := M5 M6

# Power grid
SUPPLY_STRAP_WIDTH_UM := 1.6
SUPPLY_STRAP_PITCH_UM := 4.32

# Placement
PLACE_DENSITY := 0.62
PLACE_TIMING_DRIVEN := 1
SURVIVOR_DENSITY := 0.5
SCAN_CHAINS := 8

# Clock tree and repair
CTS_BUFFERS := $(foreach size,4 8 12,BUFx$(size)_ASAP7_75t_$(firstword $(VT_TAGS)))
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_$(firstword $(VT_TAGS))
MACRO_CLOCK_BUFFER := BUFx12_ASAP7_75t_$(firstword $(VT_TAGS))
SETUP_REPAIR_PERCENT := 10
HOLD_MARGIN_PS := 15

# Clock-pin slew at the typical corner
# Sign-off holds every register clock pin to 60 ps of slew at TT. The tree
# and closure stages measure every clock pin at TT and give a leaf net with a
# pin over the target a second driver near its far sinks; the target leaves
# room for the difference between the flow's parasitics and sign-off's.
CLOCK_SLEW_LIMIT_PS := 60
CLOCK_SLEW_TARGET_PS := 54

# Electrical repair
# Repair aims this far inside the slew and capacitance limits, since the
# estimates at placement and global route read up to 13% under sign-off's
# extracted slew (0.361 ns against 0.32 on the decoder bus in the first full
# pass).
SLEW_MARGIN_PERCENT := 20
CAP_MARGIN_PERCENT := 10

# Global route
ROUTING_ADJUSTMENT := 0.25
GROUTE_SETUP_MARGIN_PS := 10

# Closure on the routed database
# The margin covers the difference between the flow's extraction and
# sign-off's.
CLOSURE_HOLD_MARGIN_PS := 5

# Fill and stream
# Fill cells carry no metal but the rails, so they can go in after routing.
# Each gap is filled in the flavor of its neighbors, so every flavor is listed.
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
