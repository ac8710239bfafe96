# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
MACRO_NAMES := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# Threshold flavours in order of preference. The first one gives the flops,
# tie cells and hold buffers.
VT_LIST ?= RVT LVT
PRIMARY_VT := $(firstword $(VT_LIST))
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_TAG := $(call vt_tag,$(PRIMARY_VT))

SC_LEFS := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS := $(call corner_libs,FF) $(MACRO_LIBS)
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib

# Every flop must have a scan twin (SDFH), so the Q-output and asynchronous
# flops stay out of the netlist.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*

# RUN
NUM_THREADS ?= 8
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

# SYNTHESIS
LANES ?= 32
SCAN_CHAINS ?= 24
DESIGN_JSON ?= design.json
CLOCK_PERIOD_PS := 937.5
ABC_DELAY_PS ?= 700
# Delay-driven mapping with three rounds of restructuring. ABC's default
# script turned the carry networks back into ripple chains and left the
# first netlist 340 ps short at SS, against 99 ps with this one.
ABC_SCRIPT ?= +&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c
TIEHI_CELL := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG)
TIELO_CELL := TIELOx1_ASAP7_75t_$(PRIMARY_TAG)
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
ABC_LOAD_FF := 3.9

# FLOORPLAN
# The core fixed at RTL freeze, width and height in um (specification,
# Floorplan, Outline). The die adds 2.16 um on every side.
CORE_SIZE := 243.216 151.200
PLACE_SITE := asap7sc7p5t

# PLACEMENT
PLACE_DENSITY ?= 0.62
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_LAYER := M4

# ROUTING
GRT_ADJUSTMENT ?= 0.25

# CHECKS
SIGNOFF_MODES := func shift
