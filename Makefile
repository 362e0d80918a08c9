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

# content stamps: a stage reruns when a source's content changes, not its date
# a new stamp takes its source's date, so a build made before the stamps existed is judged by dates once. the
# recipe carries + so that make -n and -q read the stamps as a real run does. make -n still lists only the first
# stage of a chain to be redone, because each stage's rule calls make again.
STAMPS ?= build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: % FORCE
	+@mkdir -p $(@D); if [ ! -f $@ ]; then md5sum $< > $@ && touch -r $< $@; \
	elif ! md5sum $< | cmp -s - $@; then md5sum $< > $@; fi

.PHONY: FORCE
FORCE:

LANE_RTL ?= $(shell jq -r '.files[]' designs/rxeq_lane.json)
TOP_RTL ?= $(shell jq -r '.files[]' designs/rxeq_top.json)

.PHONY: lane lane-synth lane-floorplan lane-scan-replace lane-pdn lane-global-place lane-scan-stitch lane-place \
	lane-cts lane-repair lane-global-route lane-route lane-eco lane-final lane-clocks lane-gated-hops lane-timing lane-ci \
	lane-check-floorplan lane-picture lane-layout-picture lane-abstract

lane: $(LANE)/6_final.gds

# lane synthesis
$(LANE)/1_synth.v: $(call stamp,$(LANE_RTL) flow/rxeq_lane.mk)
	$(MAKE) lane-synth

lane-synth:
	mkdir -p $(LANE)
	rm -f $(call ORFS_RESULTS,rxeq_lane)/1_*
	$(call ORFS,rxeq_lane) VERILOG_FILES="$(addprefix $(CURDIR)/,$(LANE_RTL))" \
		$(CURDIR)/$(call ORFS_RESULTS,rxeq_lane)/1_2_yosys.v 2>&1 | tee $(LANE)/1_synth.log; \
		test $${PIPESTATUS[0]} -eq 0
	cp $(call ORFS_RESULTS,rxeq_lane)/1_2_yosys.v $(LANE)/1_synth.v

# lane floorplan, power grid and placement, each from the previous stage's database
$(LANE)/2_floorplan.odb: $(LANE)/1_synth.v $(call stamp,flow/lane_floorplan.tcl flow/platform.tcl)
	$(MAKE) lane-floorplan

$(LANE)/2_1_scan_replace.odb: $(LANE)/2_floorplan.odb $(call stamp,flow/lane_scan_replace.tcl)
	$(MAKE) lane-scan-replace

$(LANE)/3_pdn.odb: $(LANE)/2_1_scan_replace.odb $(call stamp,flow/lane_pdn.tcl)
	$(MAKE) lane-pdn

$(LANE)/4_1_global_place.odb: $(LANE)/3_pdn.odb \
	$(call stamp,flow/lane_global_place.tcl constraints/rxeq_lane_func_a.sdc)
	$(MAKE) lane-global-place

$(LANE)/4_2_scan_stitch.odb: $(LANE)/4_1_global_place.odb $(call stamp,flow/lane_scan_stitch.tcl)
	$(MAKE) lane-scan-stitch

$(LANE)/4_place.odb: $(LANE)/4_2_scan_stitch.odb $(call stamp,flow/lane_place.tcl)
	$(MAKE) lane-place

lane-floorplan: $(LANE)/1_synth.v
	$(call OPENROAD,$(LANE),flow/lane_floorplan.tcl,2_floorplan)

lane-scan-replace: $(LANE)/2_floorplan.odb
	$(call OPENROAD,$(LANE),flow/lane_scan_replace.tcl,2_1_scan_replace)

lane-pdn: $(LANE)/2_1_scan_replace.odb
	$(call OPENROAD,$(LANE),flow/lane_pdn.tcl,3_pdn)

lane-global-place: $(LANE)/3_pdn.odb
	$(call OPENROAD,$(LANE),flow/lane_global_place.tcl,4_1_global_place)

# scan chains by place, with the chain list for the shift simulation
lane-scan-stitch: $(LANE)/4_1_global_place.odb
	$(call OPENROAD,$(LANE),flow/lane_scan_stitch.tcl,4_2_scan_stitch)

lane-place: $(LANE)/4_2_scan_stitch.odb
	$(call OPENROAD,$(LANE),flow/lane_place.tcl,4_place)

# clock trees and timing repair against them
$(LANE)/5_1_cts.odb: $(LANE)/4_place.odb \
	$(call stamp,flow/lane_cts.tcl flow/lane_corners.tcl constraints/rxeq_lane_func_a.sdc)
	$(MAKE) lane-cts

# then shift and func_b, one mode a session, and func_a again for what those repairs moved
$(LANE)/5_cts.odb: $(LANE)/5_1_cts.odb \
	$(call stamp,flow/lane_repair.tcl $(foreach mode,$(MODES),constraints/rxeq_lane_$(mode).sdc))
	$(MAKE) lane-repair

lane-cts: $(LANE)/4_place.odb
	$(call OPENROAD,$(LANE),flow/lane_cts.tcl,5_1_cts)

lane-repair: $(LANE)/5_1_cts.odb
	$(call OPENROAD,$(LANE),flow/lane_repair.tcl,5_2_repair_shift,MODE=shift SOURCE=5_1_cts RESULT=5_2_repair_shift)
	$(call OPENROAD,$(LANE),flow/lane_repair.tcl,5_3_repair_func_b,MODE=func_b SOURCE=5_2_repair_shift \
		RESULT=5_3_repair_func_b)
	$(call OPENROAD,$(LANE),flow/lane_repair.tcl,5_cts,MODE=func_a SOURCE=5_3_repair_func_b RESULT=5_cts)

# global route with repair, detailed route, fill and the final database, netlist, DEF and SPEF
$(LANE)/6_1_global_route.odb: $(LANE)/5_cts.odb $(call stamp,flow/lane_global_route.tcl)
	$(MAKE) lane-global-route

$(LANE)/6_2_route.odb: $(LANE)/6_1_global_route.odb $(call stamp,flow/lane_route.tcl)
	$(MAKE) lane-route

# the scan enable tree split where its extracted leaves near the slew limit, and the route of what that changed
$(LANE)/6_3_eco.odb: $(LANE)/6_2_route.odb $(call stamp,flow/lane_eco.tcl constraints/rxeq_lane_func_a.sdc)
	$(MAKE) lane-eco

$(addprefix $(LANE)/6_final.,odb def v spef) &: $(LANE)/6_3_eco.odb $(call stamp,flow/lane_final.tcl)
	$(MAKE) lane-final

lane-global-route: $(LANE)/5_cts.odb
	$(call OPENROAD,$(LANE),flow/lane_global_route.tcl,6_1_global_route)

lane-route: $(LANE)/6_1_global_route.odb
	$(call OPENROAD,$(LANE),flow/lane_route.tcl,6_2_route)

lane-eco: $(LANE)/6_2_route.odb
	$(call OPENROAD,$(LANE),flow/lane_eco.tcl,6_3_eco)

lane-final: $(LANE)/6_3_eco.odb
	$(call OPENROAD,$(LANE),flow/lane_final.tcl,6_final)

# GDS by KLayout from the final DEF, with the LEF paths of its technology file counted from the DEF's folder
ASAP7 := $(FLOW_HOME)/platforms/asap7

$(LANE)/6_final.gds: $(LANE)/6_final.odb $(call stamp,flow/lane_gds_vias.py)
	$$PYTHON_EXE $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(LANE)/klayout.lyt --reference-dir $(LANE) \
		--lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
	klayout -zz -rd design_name=rxeq_lane -rd in_def=$(LANE)/6_final.def \
		-rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(LANE)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		2>&1 | tee $(LANE)/6_final_gds.log; test $${PIPESTATUS[0]} -eq 0
	$$PYTHON_EXE flow/lane_gds_vias.py $@ rxeq_lane | tee -a $(LANE)/6_final_gds.log; test $${PIPESTATUS[0]} -eq 0

# clock insertion and skew in each mode at one corner, from a stage's database
CLOCKS_STAGE ?= 5_cts
CLOCKS_PARASITICS ?= placement
CLOCKS_CORNER ?= SS

lane-clocks:
	for mode in $(MODES); do \
		$(call OPENROAD,$(LANE),flow/lane_clocks.tcl,clocks_$(CLOCKS_STAGE)_$${mode}_$(CLOCKS_CORNER), \
			DB=$(LANE)/$(CLOCKS_STAGE).odb MODE=$$mode PARASITICS=$(CLOCKS_PARASITICS) \
			TIMING_CORNER=$(CLOCKS_CORNER)) || exit 1; \
	done

# shift scan hops into and out of the registers behind the clock gates, at SS and FF, from a stage's database
lane-gated-hops:
	$(call OPENROAD,$(LANE),scripts/gated_scan_hops.tcl,gated_hops_$(CLOCKS_STAGE),DB=$(LANE)/$(CLOCKS_STAGE).odb \
		SDC=constraints/rxeq_lane_shift.sdc PARASITICS=$(CLOCKS_PARASITICS))

lane-timing: $(LANE)/4_place.odb
	$(call OPENROAD,$(LANE),flow/timing.tcl,5_timing,DESIGN=rxeq_lane)

# continuous integration: the lane through global placement, its constraints in every mode, the floorplan targets
lane-ci: $(LANE)/4_2_scan_stitch.odb
	for mode in $(MODES); do \
		$(call OPENROAD,$(LANE),flow/ci_checks.tcl,ci_$$mode,DESIGN=rxeq_lane MODE=$$mode) || exit 1; \
	done
	$(call OPENROAD,$(LANE),scripts/check_floorplan.tcl,ci_floorplan,LEVEL=rxeq_lane STAGE=floorplan \
		DB=$(LANE)/2_floorplan.odb)
	$(call OPENROAD,$(LANE),scripts/check_floorplan.tcl,ci_global_place,LEVEL=rxeq_lane STAGE=placed \
		DB=$(LANE)/4_2_scan_stitch.odb)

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

# routed layout, signal metal only, from the GDS
LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

lane-layout-picture: $(LANE)/6_final.gds
	$$PYTHON_EXE flow/layout_picture.py $(LANE)/6_final.gds $(LAYER_PROPERTIES) $(LANE)/6_final.png 800 "M2 M3 M4 M5 M6"

# lane abstract from the routed lane: LEF once, Liberty in one session a corner
LANE_VIEWS := $(LANE)/views/rxeq_lane.lef $(foreach corner,ss tt ff,$(LANE)/views/rxeq_lane_$(corner).lib)

lane: $(LANE_VIEWS)

$(LANE_VIEWS) &: $(LANE)/6_final.odb $(call stamp,flow/lane_abstract.tcl flow/merge_model.py)
	$(MAKE) lane-abstract

lane-abstract: $(LANE)/6_final.odb
	for corner in SS TT FF; do \
		$(call OPENROAD,$(LANE),flow/lane_abstract.tcl,abstract_$$corner,ABSTRACT_SOURCE=6_final \
			TIMING_CORNER=$$corner) || exit 1; \
	done

# top synthesis, with the lane and the SRAM as macros
# the lane's own RTL stays out, so that its Liberty cell stands in for it.
.PHONY: top top-synth top-floorplan top-scan-replace top-pdn top-global-place top-scan-stitch top-place top-timing \
	top-picture top-layout-picture top-check-floorplan top-cts top-repair top-global-route top-route top-eco \
	top-eco-route top-hold-round top-hold-route top-final top-gds top-bumps

top: $(TOP)/6_final.gds

# the top follows the lane's views by content, so a lane change that leaves its views alone leaves the top alone
$(TOP)/1_synth.v: $(call stamp,$(LANE_VIEWS) $(TOP_RTL) flow/rxeq_top.mk)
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
TOP_LANE_VIEWS ?= $(LANE)/views
TOP_MACROS = MACRO_LEF="$(TOP_LANE_VIEWS)/rxeq_lane.lef $(SRAM_LEF)" \
	MACRO_LIB_SS="$(TOP_LANE_VIEWS)/rxeq_lane_ss.lib $(SRAM_LIB)" \
	MACRO_LIB_TT="$(TOP_LANE_VIEWS)/rxeq_lane_tt.lib $(SRAM_LIB)" \
	MACRO_LIB_FF="$(TOP_LANE_VIEWS)/rxeq_lane_ff.lib $(SRAM_LIB)"

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(call stamp,flow/top_floorplan.tcl flow/platform.tcl flow/top_lane_row.tcl)
	$(MAKE) top-floorplan

$(TOP)/2_1_scan_replace.odb: $(TOP)/2_floorplan.odb $(call stamp,flow/top_scan_replace.tcl)
	$(MAKE) top-scan-replace

$(TOP)/3_pdn.odb: $(TOP)/2_1_scan_replace.odb $(call stamp,flow/top_pdn.tcl)
	$(MAKE) top-pdn

$(TOP)/4_1_global_place.odb: $(TOP)/3_pdn.odb $(call stamp,flow/top_global_place.tcl flow/top_lane_row.tcl constraints/rxeq_top_func_a.sdc)
	$(MAKE) top-global-place

# the top's own four chains, and the lanes' chains from the lane's list for the shift check
$(TOP)/4_2_scan_stitch.odb: $(TOP)/4_1_global_place.odb $(LANE)/scan_chains.txt $(call stamp,flow/top_scan_stitch.tcl)
	$(MAKE) top-scan-stitch

$(TOP)/4_place.odb: $(TOP)/4_2_scan_stitch.odb $(call stamp,flow/top_place.tcl flow/top_lane_row.tcl)
	$(MAKE) top-place

top-floorplan: $(TOP)/1_synth.v
	$(call OPENROAD,$(TOP),flow/top_floorplan.tcl,2_floorplan,$(TOP_MACROS))

top-scan-replace: $(TOP)/2_floorplan.odb
	$(call OPENROAD,$(TOP),flow/top_scan_replace.tcl,2_1_scan_replace,$(TOP_MACROS))

top-pdn: $(TOP)/2_1_scan_replace.odb
	$(call OPENROAD,$(TOP),flow/top_pdn.tcl,3_pdn,$(TOP_MACROS))

top-global-place: $(TOP)/3_pdn.odb
	$(call OPENROAD,$(TOP),flow/top_global_place.tcl,4_1_global_place,$(TOP_MACROS))

top-scan-stitch: $(TOP)/4_1_global_place.odb
	$(call OPENROAD,$(TOP),flow/top_scan_stitch.tcl,4_2_scan_stitch,LANE_CHAINS=$(LANE)/scan_chains.txt $(TOP_MACROS))

top-place: $(TOP)/4_2_scan_stitch.odb
	$(call OPENROAD,$(TOP),flow/top_place.tcl,4_place,$(TOP_MACROS))

# top clock tree, global and detailed routing, fill and final views, each from the previous stage's database
# the clock balance reads scan_clk's latency inside the lane from the lane's shift view, written beside its model
$(LANE)/views/rxeq_lane_ss_shift.lib: $(LANE_VIEWS) ;

$(TOP)/5_1_cts.odb: $(TOP)/4_place.odb \
	$(call stamp,flow/top_cts.tcl flow/top_corners.tcl flow/top_lane_row.tcl flow/top_clock_procs.tcl \
		$(TOP_LANE_VIEWS)/rxeq_lane_ss_shift.lib)
	$(MAKE) top-cts

# then hold in every mode, one mode a session, on placement estimates and again on the global routes
$(TOP)/5_cts.odb: $(TOP)/5_1_cts.odb \
	$(call stamp,flow/top_repair.tcl flow/top_lane_row.tcl $(foreach mode,$(MODES),constraints/rxeq_top_$(mode).sdc))
	$(MAKE) top-repair

$(TOP)/6_1_global_route.odb: $(TOP)/5_cts.odb \
	$(call stamp,flow/top_global_route.tcl flow/top_lane_row.tcl flow/top_clock_balance.tcl flow/top_clock_procs.tcl \
		$(TOP_LANE_VIEWS)/rxeq_lane_ss_shift.lib $(foreach mode,$(MODES),constraints/rxeq_top_$(mode).sdc))
	$(MAKE) top-global-route

$(TOP)/6_2_route.odb: $(TOP)/6_1_global_route.odb $(call stamp,flow/top_route.tcl)
	$(MAKE) top-route

# then hold, slew and setup on the extracted wires
$(TOP)/6_3_3_eco_func_a.odb: $(TOP)/6_2_route.odb \
	$(call stamp,flow/top_eco.tcl flow/top_eco_scan_balance.tcl flow/top_clock_procs.tcl flow/top_lane_row.tcl \
		$(TOP_LANE_VIEWS)/rxeq_lane_ss_shift.lib $(foreach mode,$(MODES),constraints/rxeq_top_$(mode).sdc))
	$(MAKE) top-eco

$(TOP)/6_3_eco.odb: $(TOP)/6_3_3_eco_func_a.odb $(call stamp,flow/top_eco_route.tcl)
	$(MAKE) top-eco-route

# a last round of hold repair in shift on the ECO's routed wires. the lanes' scan_clk taps that the ECO's shift
# session changes are estimated there and routed only afterwards, and in run 41 they came out about 20 ps later.
$(TOP)/6_4_1_hold_shift.odb: $(TOP)/6_3_eco.odb $(call stamp,flow/top_eco.tcl constraints/rxeq_top_shift.sdc)
	$(MAKE) top-hold-round

$(TOP)/6_4_eco.odb: $(TOP)/6_4_1_hold_shift.odb $(call stamp,flow/top_eco_route.tcl)
	$(MAKE) top-hold-route

$(addprefix $(TOP)/6_final.,odb def v spef) &: $(TOP)/6_4_eco.odb $(call stamp,flow/top_final.tcl)
	$(MAKE) top-final

top-cts: $(TOP)/4_place.odb
	$(call OPENROAD,$(TOP),flow/top_cts.tcl,5_1_cts,$(TOP_MACROS))

top-repair: $(TOP)/5_1_cts.odb
	$(call OPENROAD,$(TOP),flow/top_repair.tcl,5_2_repair_shift,MODE=shift SOURCE=5_1_cts RESULT=5_2_repair_shift \
		$(TOP_MACROS))
	$(call OPENROAD,$(TOP),flow/top_repair.tcl,5_3_repair_func_b,MODE=func_b SOURCE=5_2_repair_shift \
		RESULT=5_3_repair_func_b $(TOP_MACROS))
	$(call OPENROAD,$(TOP),flow/top_repair.tcl,5_cts,MODE=func_a SOURCE=5_3_repair_func_b RESULT=5_cts $(TOP_MACROS))

# the first session routes, balances the core_clk tree again on its routes and repairs func_a, the next two take hold
# in shift and func_b on its routes, and func_a checks setup and hold again last
top-global-route: $(TOP)/5_cts.odb
	$(call OPENROAD,$(TOP),flow/top_global_route.tcl,6_1_1_global_route,MODE=func_a SOURCE=5_cts \
		RESULT=6_1_1_global_route CLOCK_BALANCE=1 $(TOP_MACROS))
	$(call OPENROAD,$(TOP),flow/top_global_route.tcl,6_1_2_hold_shift,MODE=shift SOURCE=6_1_1_global_route \
		RESULT=6_1_2_hold_shift $(TOP_MACROS))
	$(call OPENROAD,$(TOP),flow/top_global_route.tcl,6_1_3_hold_func_b,MODE=func_b SOURCE=6_1_2_hold_shift \
		RESULT=6_1_3_hold_func_b $(TOP_MACROS))
	$(call OPENROAD,$(TOP),flow/top_global_route.tcl,6_1_global_route,MODE=func_a SOURCE=6_1_3_hold_func_b \
		RESULT=6_1_global_route $(TOP_MACROS))

# the detailed routes of the top take twelve threads, set in their sessions from NUM_CORES
ROUTE_CORES ?= 12
top-route: $(TOP)/6_1_global_route.odb
	$(call OPENROAD,$(TOP),flow/top_route.tcl,6_2_route,$(TOP_MACROS) NUM_CORES=$(ROUTE_CORES))

# one mode a session, as at global route, then one detailed route of all that they changed: its first pass takes as
# long as in a whole route (about 45 minutes at eight threads in run 28), because only the later passes skip regions
# without violations
top-eco: $(TOP)/6_2_route.odb
	$(call OPENROAD,$(TOP),flow/top_eco.tcl,6_3_1_eco_shift,MODE=shift SOURCE=6_2_route RESULT=6_3_1_eco_shift \
		$(TOP_MACROS))
	$(call OPENROAD,$(TOP),flow/top_eco.tcl,6_3_2_eco_func_b,MODE=func_b SOURCE=6_3_1_eco_shift \
		RESULT=6_3_2_eco_func_b $(TOP_MACROS))
	$(call OPENROAD,$(TOP),flow/top_eco.tcl,6_3_3_eco_func_a,MODE=func_a SOURCE=6_3_2_eco_func_b \
		RESULT=6_3_3_eco_func_a ECO_LAST=1 $(TOP_MACROS))

# the ECO's detailed route, each attempt in a session of its own (flow/top_eco_route.tcl)
top-eco-route: $(TOP)/6_3_3_eco_func_a.odb
	$(call OPENROAD,$(TOP),flow/top_eco_route.tcl,6_3_eco,SOURCE=6_3_3_eco_func_a RESULT=6_3_eco \
		$(TOP_MACROS) NUM_CORES=$(ROUTE_CORES))

top-hold-round: $(TOP)/6_3_eco.odb
	$(call OPENROAD,$(TOP),flow/top_eco.tcl,6_4_1_hold_shift,MODE=shift SOURCE=6_3_eco RESULT=6_4_1_hold_shift \
		ECO_HOLD_ROUND=1 $(TOP_MACROS))

top-hold-route: $(TOP)/6_4_1_hold_shift.odb
	$(call OPENROAD,$(TOP),flow/top_eco_route.tcl,6_4_eco,SOURCE=6_4_1_hold_shift RESULT=6_4_eco \
		$(TOP_MACROS) NUM_CORES=$(ROUTE_CORES))

top-final: $(TOP)/6_4_eco.odb
	$(call OPENROAD,$(TOP),flow/top_final.tcl,6_final,$(TOP_MACROS))

top-layout-picture: $(TOP)/6_final.gds
	$$PYTHON_EXE flow/layout_picture.py $(TOP)/6_final.gds $(LAYER_PROPERTIES) $(TOP)/6_final.png 1600 "M5 M6 M7"

# bump feed points for the static drop, written out into signoff/rxeq_top.toml
top-bumps: $(TOP)/6_final.odb
	$(call OPENROAD,$(TOP),flow/top_bumps.tcl,6_bumps)

# GDS: the top's DEF with the kit's cells and the routed lane streamed in by the kit's merge script. The lane's copy
# of the kit's cells is emptied first, or the merge would draw them twice. The SRAM's layout is not in the kit, so its
# cell stays empty.
TOP_LANE_GDS ?= $(LANE)/6_final.gds
TOP_GDS_EMPTY ?= fakeram_256x128
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CELL_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP_LANE_GDS) $(call stamp,flow/lane_gds_for_top.py)
	$(MAKE) top-gds

top-gds: $(TOP)/6_final.odb
	$$PYTHON_EXE flow/lane_gds_for_top.py $(TOP_LANE_GDS) \
		$(foreach tag,$(CELL_TAGS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(TOP)/rxeq_lane_for_top.gds
	$$PYTHON_EXE $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(TOP)/klayout.lyt --reference-dir $(TOP) --lef-files $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach tag,$(CELL_TAGS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(TOP_LANE_VIEWS)/rxeq_lane.lef $(SRAM_LEF)
	GDS_ALLOW_EMPTY="$(TOP_GDS_EMPTY)" klayout -zz -rd design_name=rxeq_top -rd in_def=$(TOP)/6_final.def \
		-rd in_files="$(foreach tag,$(CELL_TAGS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(TOP)/rxeq_lane_for_top.gds" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$(TOP)/6_final.gds \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/6_gds.log; test $${PIPESTATUS[0]} -eq 0
	$$PYTHON_EXE flow/lane_gds_vias.py $(TOP)/6_final.gds rxeq_top | tee -a $(TOP)/6_gds.log; test $${PIPESTATUS[0]} -eq 0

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

# hand-off views of both levels, each file named by its level, with a README naming each file's source and what
# it rests on
VIEWS ?= build/views
VIEWS_LOGS ?= build/views_logs
LANE_HANDOFF := $(LANE)/6_final.gds $(LANE_VIEWS) $(LANE)/6_final.odb $(LANE)/6_final.v $(LANE)/6_final.spef
TOP_HANDOFF := $(TOP)/6_final.gds $(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.spef
HANDOFF_SDC := $(foreach level,rxeq_lane rxeq_top,$(foreach mode,$(MODES),constraints/$(level)_$(mode).sdc))

# one file's line in the README, and the same with the file copied under its hand-off name
handoff_line = printf '%-22s %-44s %-17s %s\n' $(1) $(2) "$$(date -u -r $(2) '+%F %R')" "$(3)" >> $@.new
handoff = cp $(2) $(VIEWS)/$(1) && $(call handoff_line,$(1),$(2),$(3))

# netlist with supply pins from a final database, leaving out the cells that the final stage leaves out
define VIEWS_SUPPLY_NETLIST
source flow/platform.tcl
read_db $$::env(DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$$library getMasters] {
    if {[$$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$$master getName] }
  }
}
write_verilog -include_pwr_gnd -remove_cells $$physical $$::env(NETLIST)
endef

define VIEWS_NOTES

Corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). A source dated before the commit
above was built from the sources of its own time. The run table of the repository (Runs) names the run that made
each database and the sign-off state of each level.

GDS
The lane's GDS is its final DEF streamed by KLayout with the kit's cell layouts. The top's GDS streams the top's
final DEF with the kit's cell layouts and the lane's GDS, whose copies of the kit's cells are emptied first, so that
every kit cell and the lane are drawn once. The SRAM (fakeram_256x128) is an empty cell, because the kit has no
layout for it.

LEF
The lane's abstract is written from its final database. Signal pins are on M5 at the south and north edges, and VDD
and VSS are the lane's M6 straps. M1 to M4 are obstructed over the whole lane, M5 except rows 0.2 um deep along the
south and north edges, and M6 except the straps and the bands left to the top, 2 um high in every 6 um from y = 4 um.
M7 and above are free. The pin order and the bands assume that the lane is placed R0.

Liberty
Each corner's model is written in an OpenROAD session of its own with that corner's kit views alone, because with
several corners in one session the fast model would take the slow corner's delays. It is taken from the final
database and SPEF with propagated clocks, without derates or uncertainty. The model joins the functional arcs
(test_mode and scan_en at 0, every clock through its mux) with the scan_clk arcs of the shift model, so the top's
constraints disable at the lane's pins the arcs of the clocks that a mode does not use. rx_clk_out has one positive
unate arc from each of rx_clk_a, rx_clk_b and scan_clk. The switch's synchronizers are disabled in the model, since
they change its enables only while their clock is low. The model cannot name the mean clock arrival at the decision
registers, so the top times the decisions against laneN_rx_clk_out, and flat timing of the top with its eight lanes
(make check-flat-timing) checks the lane's decision budget.

Netlists
rxeq_lane.v and rxeq_top.v are the final stages' netlists, without fill and tap cells. The _pg netlists are written
by make views from the same final databases, with VDD and VSS on every cell and macro and the same instances. The
top's netlists hold rxeq_lane and fakeram_256x128 as macros. Logs of those sessions are in $(VIEWS_LOGS).

SPEF
Each level's final stage extracts its routed wires with the kit's one set of RC rules, so one SPEF serves SS, TT and
FF and none is given per corner. The top's SPEF ends at the pins of the lanes and SRAMs. For flat timing the lane's
SPEF is read under each u_laneN instance.

SDC
One file for each mode (func_a, func_b, shift) at each level, as the flow and sign-off read it. Each sources
/opt/signoff/sdc.tcl, installed with the sign-off command, for the port budgets counted from the mean clock arrival
(at_mean_arrival), and does not load without it. The top's flow sessions, which hold SS and FF together, also drop
hold at the decision ports. That statement is not in the SDC, and sign-off times those ports one corner a session.

Estimates
Top timing through the lanes rests on the lane's Liberty models. Top timing through the SRAM rests on its
typical-only Liberty with a 10% derate each way at SS and FF, and is an estimate.
endef

.PHONY: views signoff

views: $(VIEWS)/README.txt

$(VIEWS)/README.txt: private export VIEWS_SUPPLY_TCL = $(VIEWS_SUPPLY_NETLIST)
$(VIEWS)/README.txt: private export VIEWS_NOTES_TEXT = $(VIEWS_NOTES)
$(VIEWS)/README.txt: $(LANE_HANDOFF) $(TOP_HANDOFF) $(call stamp,$(HANDOFF_SDC))
	rm -rf $(VIEWS) $(VIEWS_LOGS) && mkdir -p $(VIEWS) $(VIEWS_LOGS)
	printf '%s\n' "$$VIEWS_SUPPLY_TCL" > $(VIEWS_LOGS)/supply_netlist.tcl
	$(call OPENROAD,$(VIEWS_LOGS),$(VIEWS_LOGS)/supply_netlist.tcl,rxeq_lane_pg,DB=$(LANE)/6_final.odb \
		NETLIST=$(VIEWS)/rxeq_lane_pg.v)
	$(call OPENROAD,$(VIEWS_LOGS),$(VIEWS_LOGS)/supply_netlist.tcl,rxeq_top_pg,DB=$(TOP)/6_final.odb \
		NETLIST=$(VIEWS)/rxeq_top_pg.v)
	test -s $(VIEWS)/rxeq_lane_pg.v && test -s $(VIEWS)/rxeq_top_pg.v
	echo "Hand-off views of Whanganui-RXEQ from a checkout at commit $$(git log -1 --format=%h)" \
		"($$(TZ=UTC git log -1 --format=%cd --date=format-local:'%F %R'))$$(git diff --quiet HEAD || \
		echo ', with local changes')." > $@.new
	printf '\n%-22s %-44s %-17s %s\n' file source built stage >> $@.new
	$(call handoff,rxeq_lane.gds,$(LANE)/6_final.gds,lane GDS rule: 6_final.def of lane-final with the kit cell layouts)
	$(call handoff,rxeq_top.gds,$(TOP)/6_final.gds,top-gds: 6_final.def of top-final with the lane merged once)
	$(call handoff,rxeq_lane.lef,$(LANE)/views/rxeq_lane.lef,lane-abstract: SS session on 6_final.odb)
	$(call handoff,rxeq_lane_ss.lib,$(LANE)/views/rxeq_lane_ss.lib,lane-abstract: SS session on 6_final.odb and .spef)
	$(call handoff,rxeq_lane_tt.lib,$(LANE)/views/rxeq_lane_tt.lib,lane-abstract: TT session on 6_final.odb and .spef)
	$(call handoff,rxeq_lane_ff.lib,$(LANE)/views/rxeq_lane_ff.lib,lane-abstract: FF session on 6_final.odb and .spef)
	$(call handoff,rxeq_lane.v,$(LANE)/6_final.v,lane-final: with 6_final.odb and without fill or taps)
	$(call handoff_line,rxeq_lane_pg.v,$(LANE)/6_final.odb,make views: own session with supply pins)
	$(call handoff,rxeq_lane.spef,$(LANE)/6_final.spef,lane-final: extraction of 6_final.odb for every corner)
	$(call handoff,rxeq_top.v,$(TOP)/6_final.v,top-final: with 6_final.odb and without fill or taps)
	$(call handoff_line,rxeq_top_pg.v,$(TOP)/6_final.odb,make views: own session with supply pins)
	$(call handoff,rxeq_top.spef,$(TOP)/6_final.spef,top-final: extraction of 6_final.odb for every corner)
	for level in rxeq_lane rxeq_top; do for mode in $(MODES); do \
		$(call handoff,$${level}_$$mode.sdc,constraints/$${level}_$$mode.sdc,mode $$mode as the flow and sign-off read it) \
			|| exit 1; \
	done; done
	printf '%s\n' "$$VIEWS_NOTES_TEXT" >> $@.new
	mv $@.new $@

# both levels to GDS, signoff at each level and every own check, with one result line each
# the whole run takes hours. with --record, signoff rewrites runs/signoff.csv, which must then be committed.
# KEEP_SYNTH=1 keeps the built databases (scripts/signoff_all.sh).
SIGNOFF_RECORD ?= 1
KEEP_SYNTH ?= 0

# own checks in five streams beside the lane's sign-off run, the longest (flat timing, the rate-switch benches and the
# faults) in streams of their own
SIGNOFF_STREAMS = "check-flat-timing" "check-clock-tree check-scan-shift" "check-rate-switch-top" \
	"check-rate-switch $(filter-out check-flat-timing check-clock-tree check-scan-shift check-rate-switch%,$(OWN_CHECKS)) \
	lane-check-floorplan top-check-floorplan" "check-faults"

signoff:
	RECORD=$(SIGNOFF_RECORD) KEEP_SYNTH=$(KEEP_SYNTH) scripts/signoff_all.sh $(SIGNOFF_STREAMS)

include mk/checks.mk
include mk/ci.mk
