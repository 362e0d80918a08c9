FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
ASAP7_USE_VT ?= LVT
BUILD := build/flow
LANE := $(BUILD)/rxeq_lane
TOP := $(BUILD)/rxeq_top
MODES := func_a func_b shift

# the platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_HOME NUM_CORES ASAP7_USE_VT DONT_USE
export TMPDIR := /tmp
SHELL := /bin/bash

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# openroad session: level folder, script, log name, then any settings
OPENROAD = mkdir -p $(1) && $(4) LEVEL_DIR=$(1) openroad -no_init -exit -threads $(NUM_CORES) $(2) \
	2>&1 | tee $(1)/$(3).log; test $${PIPESTATUS[0]} -eq 0

LANE_RTL ?= $(shell jq -r '.files[]' designs/rxeq_lane.json)
TOP_RTL ?= $(shell jq -r '.files[]' designs/rxeq_top.json)

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-global-place lane-place lane-timing lane-ci \
	lane-check-floorplan lane-picture lane-abstract

lane: $(LANE)/4_place.odb

# lane synthesis
$(LANE)/1_synth.v: $(LANE_RTL) flow/rxeq_lane.mk
	$(MAKE) lane-synth

lane-synth:
	mkdir -p $(LANE)
	rm -f $(call ORFS_RESULTS,rxeq_lane)/1_*
	$(call ORFS,rxeq_lane) VERILOG_FILES="$(addprefix $(CURDIR)/,$(LANE_RTL))" \
		$(CURDIR)/$(call ORFS_RESULTS,rxeq_lane)/1_2_yosys.v 2>&1 | tee $(LANE)/1_synth.log; \
		test $${PIPESTATUS[0]} -eq 0
	cp $(call ORFS_RESULTS,rxeq_lane)/1_2_yosys.v $(LANE)/1_synth.v

# lane floorplan, power grid and placement, each from the previous stage's database
$(LANE)/2_floorplan.odb: $(LANE)/1_synth.v flow/lane_floorplan.tcl flow/platform.tcl
	$(MAKE) lane-floorplan

$(LANE)/3_pdn.odb: $(LANE)/2_floorplan.odb flow/lane_pdn.tcl
	$(MAKE) lane-pdn

$(LANE)/4_1_global_place.odb: $(LANE)/3_pdn.odb flow/lane_global_place.tcl constraints/rxeq_lane_func_a.sdc
	$(MAKE) lane-global-place

$(LANE)/4_place.odb: $(LANE)/4_1_global_place.odb flow/lane_place.tcl
	$(MAKE) lane-place

lane-floorplan: $(LANE)/1_synth.v
	$(call OPENROAD,$(LANE),flow/lane_floorplan.tcl,2_floorplan)

lane-pdn: $(LANE)/2_floorplan.odb
	$(call OPENROAD,$(LANE),flow/lane_pdn.tcl,3_pdn)

lane-global-place: $(LANE)/3_pdn.odb
	$(call OPENROAD,$(LANE),flow/lane_global_place.tcl,4_1_global_place)

lane-place: $(LANE)/4_1_global_place.odb
	$(call OPENROAD,$(LANE),flow/lane_place.tcl,4_place)

lane-timing: $(LANE)/4_place.odb
	$(call OPENROAD,$(LANE),flow/timing.tcl,5_timing,DESIGN=rxeq_lane)

# continuous integration: the lane through global placement, its constraints in every mode, the floorplan targets
lane-ci: $(LANE)/4_1_global_place.odb
	for mode in $(MODES); do \
		$(call OPENROAD,$(LANE),flow/ci_checks.tcl,ci_$$mode,DESIGN=rxeq_lane MODE=$$mode) || exit 1; \
	done
	$(call OPENROAD,$(LANE),scripts/check_floorplan.tcl,ci_floorplan,LEVEL=rxeq_lane STAGE=floorplan \
		DB=$(LANE)/2_floorplan.odb)
	$(call OPENROAD,$(LANE),scripts/check_floorplan.tcl,ci_global_place,LEVEL=rxeq_lane STAGE=placed \
		DB=$(LANE)/4_1_global_place.odb)

lane-check-floorplan: $(LANE)/4_place.odb
	$(call OPENROAD,$(LANE),scripts/check_floorplan.tcl,check_floorplan,LEVEL=rxeq_lane STAGE=placed \
		DB=$(LANE)/4_place.odb)

# placement picture, cells coloured by RTL unit, the datapath by pipeline stage
LANE_UNITS := u_datapath/g_column*u_ffe/* u_datapath/g_slicer_group* u_datapath/g_group*u_select/* u_datapath/* \
	u_adaptation* u_timing_recovery* u_margining* u_registers* u_endpoint* u_sequencer*

lane-picture: $(LANE)/4_place.odb
	$(call OPENROAD,$(LANE),flow/picture.tcl,picture,DB=$(LANE)/4_place.odb BOXES=$(LANE)/4_place.boxes \
		UNITS="$(LANE_UNITS)")
	$$PYTHON_EXE flow/picture.py $(LANE)/4_place.boxes $(LANE)/4_place.png

# lane abstract from the placed lane: LEF once, Liberty in one session a corner
LANE_VIEWS := $(LANE)/views/rxeq_lane.lef $(foreach corner,ss tt ff,$(LANE)/views/rxeq_lane_$(corner).lib)

$(LANE_VIEWS) &: $(LANE)/4_place.odb flow/lane_abstract.tcl
	$(MAKE) lane-abstract

lane-abstract: $(LANE)/4_place.odb
	for corner in SS TT FF; do \
		$(call OPENROAD,$(LANE),flow/lane_abstract.tcl,abstract_$$corner,ABSTRACT_SOURCE=4_place \
			TIMING_CORNER=$$corner) || exit 1; \
	done

# top synthesis, with the lane and the SRAM as macros
# the lane's own RTL stays out, or its parameter would be passed to the Liberty cell that stands in for it.
.PHONY: top top-synth top-floorplan top-pdn top-global-place top-place top-timing top-picture \
	top-check-floorplan

top: $(TOP)/4_place.odb

$(TOP)/1_synth.v: $(TOP_RTL) flow/rxeq_top.mk $(LANE_VIEWS)
	$(MAKE) top-synth

top-synth: $(LANE_VIEWS)
	mkdir -p $(TOP)
	rm -f $(call ORFS_RESULTS,rxeq_top)/1_*
	$(call ORFS,rxeq_top) VERILOG_FILES="$(addprefix $(CURDIR)/,$(filter-out rtl/rxeq_lane.sv,$(TOP_RTL)))" \
		$(CURDIR)/$(call ORFS_RESULTS,rxeq_top)/1_2_yosys.v 2>&1 | tee $(TOP)/1_synth.log; \
		test $${PIPESTATUS[0]} -eq 0
	cp $(call ORFS_RESULTS,rxeq_top)/1_2_yosys.v $(TOP)/1_synth.v

# top floorplan, power grid and placement, each from the previous stage's database
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
TOP_MACROS = MACRO_LEF="$(LANE)/views/rxeq_lane.lef $(SRAM_LEF)" \
	MACRO_LIB_SS="$(LANE)/views/rxeq_lane_ss.lib $(SRAM_LIB)" \
	MACRO_LIB_TT="$(LANE)/views/rxeq_lane_tt.lib $(SRAM_LIB)" \
	MACRO_LIB_FF="$(LANE)/views/rxeq_lane_ff.lib $(SRAM_LIB)"

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/top_floorplan.tcl flow/platform.tcl
	$(MAKE) top-floorplan

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/top_pdn.tcl
	$(MAKE) top-pdn

$(TOP)/4_1_global_place.odb: $(TOP)/3_pdn.odb flow/top_global_place.tcl constraints/rxeq_top_func_a.sdc
	$(MAKE) top-global-place

$(TOP)/4_place.odb: $(TOP)/4_1_global_place.odb flow/top_place.tcl
	$(MAKE) top-place

top-floorplan: $(TOP)/1_synth.v
	$(call OPENROAD,$(TOP),flow/top_floorplan.tcl,2_floorplan,$(TOP_MACROS))

top-pdn: $(TOP)/2_floorplan.odb
	$(call OPENROAD,$(TOP),flow/top_pdn.tcl,3_pdn,$(TOP_MACROS))

top-global-place: $(TOP)/3_pdn.odb
	$(call OPENROAD,$(TOP),flow/top_global_place.tcl,4_1_global_place,$(TOP_MACROS))

top-place: $(TOP)/4_1_global_place.odb
	$(call OPENROAD,$(TOP),flow/top_place.tcl,4_place,$(TOP_MACROS))

top-timing: $(TOP)/4_place.odb
	$(call OPENROAD,$(TOP),flow/timing.tcl,5_timing,DESIGN=rxeq_top $(TOP_MACROS))

top-picture: $(TOP)/4_place.odb
	$(call OPENROAD,$(TOP),flow/picture.tcl,picture,DB=$(TOP)/4_place.odb BOXES=$(TOP)/4_place.boxes \
		UNITS="u_eyemap* u_link* u_decoder* u_encoder*")
	$$PYTHON_EXE flow/picture.py $(TOP)/4_place.boxes $(TOP)/4_place.png
	$$PYTHON_EXE flow/picture.py $(TOP)/4_place.boxes $(TOP)/4_place_west.png 0 0 300 110

top-check-floorplan: $(TOP)/4_place.odb
	$(call OPENROAD,$(TOP),scripts/check_floorplan.tcl,check_floorplan,LEVEL=rxeq_top STAGE=placed \
		DB=$(TOP)/4_place.odb)
