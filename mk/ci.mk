# the top's synthesis for CI, with the lane as a black box, so that the early check needs no view of the lane
TOP_CI := $(BUILD)/rxeq_top_ci

.PHONY: top-synth-ci

top-synth-ci:
	mkdir -p $(TOP_CI)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rxeq_top.mk \
		WORK_HOME=$(CURDIR)/$(TOP_CI)/orfs PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
		ASAP7_USE_VT="$(ASAP7_USE_VT)" DONT_USE_CELLS="$(DONT_USE)" SYNTH_BLACKBOXES=rxeq_lane \
		ADDITIONAL_LEFS=$(SRAM_LEF) ADDITIONAL_LIBS=$(SRAM_LIB) \
		VERILOG_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL))" \
		$(CURDIR)/$(TOP_CI)/orfs/results/asap7/rxeq_top/base/1_2_yosys.v 2>&1 | tee $(TOP_CI)/1_synth.log; \
		test $${PIPESTATUS[0]} -eq 0
	cp $(TOP_CI)/orfs/results/asap7/rxeq_top/base/1_2_yosys.v $(TOP_CI)/1_synth.v
