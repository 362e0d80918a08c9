export DESIGN_NAME = rxeq_top
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/designs/rxeq_top.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/rxeq_top_func_a.sdc
export SYNTH_HDL_FRONTEND = slang

# the lane is hardened: its abstract and slow view stand in for its RTL
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/flow/rxeq_lane/views/rxeq_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/flow/rxeq_lane/views/rxeq_lane_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 2000
