export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BUILD_DIR = $(PROJECT_DIR)/build/cache
BANK_DIR ?= $(PROJECT_DIR)/build/cache/bank

export PLATFORM = asap7
export DESIGN_NAME = uop_cache
export NUM_CORES = 4

# synthesis, with the bank as a hardened block
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  uop_pkg.sv \
  uop_sync.sv \
  uop_reset_sync.sv \
  uop_clock_gate.sv \
  uop_ahb_slave.sv \
  uop_ctrl_regs.sv \
  uop_ctrl.sv \
  uop_bist_seq.sv \
  uop_tap.sv \
  uop_fetch_queue.sv \
  uop_pointer_select.sv \
  uop_issue.sv \
  uop_response_xbar.sv \
  uop_check.sv \
  uop_align.sv \
  uop_fill_dist.sv \
  uop_credit.sv \
  uop_cache.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/uop_cache_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# the pointer select is mapped on its own, so that its depth from the banks' pointers is minimised
export SYNTH_KEEP_MODULES = uop_pointer_select$$uop_cache.u_issue.u_select

# bank views from the placed partition, without the unbuilt clock tree's arcs
export ADDITIONAL_LEFS = $(BANK_DIR)/uop_bank.lef
export ADDITIONAL_LIBS = $(BANK_DIR)/uop_bank_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_DIR)/uop_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_DIR)/uop_bank_fast.lib

# floorplan: two rows of four banks about the spine, edge strips for the port buffers
export CACHE_NETLIST = $(BUILD_DIR)/1_synth.v
export SPINE_HEIGHT = 77.22
export BANK_CHANNEL = 9.792
export BANK_HALO = 1.08
export EDGE_STRIP_X = 10.8
export EDGE_STRIP_Y = 5.4

# placement
export PLACE_DENSITY = 0.60
# The bank's views hold each setup arc at the port driver's slew, and the flat timing of both placed levels reads
# the pointer loop about 150 ps worse than the top alone does, so the repair aims well past zero.
export SETUP_SLACK_MARGIN = 60

# routing, M1 to M7 at the top, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree and routing: repair is bounded while the loop and the check stage miss by more than resizing can mend
export HOLD_SLACK_MARGIN = 10
export REPAIR_TNS_PCT = 20
export REPAIR_PASSES = 2
export GRT_CRITICAL_NETS_PCT = 10
# the routed bank's GDS with its via cells renamed, so that none merges with a top via of the same name
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/bank/uop_bank_merge.gds
