export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BUILD_DIR = $(PROJECT_DIR)/build/bank

export PLATFORM = asap7
export DESIGN_NAME = uop_bank
export NUM_CORES = 8

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  uop_pkg.sv \
  uop_clock_gate.sv \
  uop_data_ram.sv \
  uop_meta_ram.sv \
  uop_data_collar.sv \
  uop_meta_collar.sv \
  uop_bank.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/uop_bank_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT
export ADDER_MAP_FILE =

# memory macros
MACRO_NAMES = fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION = 54
export CORE_MARGIN = 1.08
export PIN_LAYER = M5

# macro placement
export MACRO_HALO = 1.08
export META_EDGE_GAP = 5.4
export META_CHANNEL = 12

# routing, M1 to M6 in the partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement and repair
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 20
