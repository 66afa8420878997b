# Hoorn-DMP flow settings

DESIGN := hoorn_dmp
FLOW_DIR := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THREADS ?= 8

# Design
RF_DEPTH ?= 8
RTL_PARAMETERS := RF_DEPTH=$(RF_DEPTH)
MACRO_NAMES := fakeram_256x64 fakeram_256x128
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(LEF_DIR)/$(name).lef)

# Constraints
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
PIN_ORDER := constraints/pin_order.txt

# Synthesis
SYNTH_EFFORT ?= medium
SLVT_MAX_PCT := 28

# Floorplan
FLOOR_UTILISATION := 0.48
FLOOR_ASPECT := 1.6
FLOOR_MARGIN := 2.16
FLOOR_MACRO_AREA := 7022.4
# Fixed outline in um (core width and height), frozen with the RTL: die 242.568 x 151.470 um
FLOOR_CORE_SIZE := 238.248 147.150

# Macros
MACRO_HALO := 1.62
SOFTBIT_CHANNEL := 21.6
WEIGHT_GAP := 0.576
SOFTBIT_GAP := 0.54

# Pins
PIN_SOUTH_LAYERS := M5 M7
PIN_SIDE_LAYERS := M4 M6
PIN_NORTH_LAYERS := M5 M7

# Taps and grid
TAP_DISTANCE := 25
GRID_STRAP_PITCH := 10.8
GRID_MESH_PITCH := 10.8
GRID_SRAM_PITCH := 2.16

# Routing layers
ROUTE_LAYERS := M2-M7

# Scan
SCAN_CHAINS := 16
SCAN_BALANCE_PCT := 5
SCAN_SYNC_FIRST := *_sync?stage1*
SCAN_LOCKUP := DLLx1_ASAP7_75t_R

# Placement
PLACE_DENSITY ?= 0.62
