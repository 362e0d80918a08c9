CHECKS := build/checks
CHECK_THREADS ?= 4

# each level's final views; before routing, LANE_CHECK_DB and LANE_CHECK_SPEF may name the tree database and an
# empty SPEF, which estimates wires from placement
LANE_CHECK_DB ?= $(LANE)/6_final.odb
LANE_CHECK_SPEF ?= $(LANE)/6_final.spef
LANE_NETLIST ?= $(LANE)/6_final.v
LANE_SPEF ?= $(LANE)/6_final.spef
LANE_CHAINS ?= $(LANE)/scan_chains.txt
TOP_NETLIST ?= $(TOP)/6_final.v
TOP_SPEF ?= $(TOP)/6_final.spef
TOP_CHAINS ?= $(TOP)/scan_chains.txt

.PHONY: checks check-reset-x check-reset-x-lane check-reset-x-top check-scan-shift check-scan-shift-lane \
	check-scan-shift-top check-rate-switch check-slvt check-slvt-lane check-slvt-top check-clock-tree \
	check-clock-tree-lane check-clock-tree-top check-flat-timing check-faults check-reset-x-fault \
	check-scan-shift-fault check-rate-switch-fault check-rate-switch-lane-fault check-slvt-fault check-clock-tree-fault \
	check-flat-timing-fault check-reset-bypass check-reset-bypass-fault check-rate-switch-top \
	check-rate-switch-top-fault check-acquisition check-acquisition-fault

OWN_CHECKS := check-reset-x check-scan-shift check-rate-switch check-rate-switch-top check-slvt check-clock-tree \
	check-flat-timing check-reset-bypass check-acquisition

checks: $(OWN_CHECKS)

# four-state reset run of each level's RTL
check-reset-x: check-reset-x-lane check-reset-x-top

check-reset-x-lane:
	scripts/check_reset_x.sh rxeq_lane

check-reset-x-top:
	scripts/check_reset_x.sh rxeq_top

# scan shift through every chain of each level's final netlist
check-scan-shift: check-scan-shift-lane check-scan-shift-top

check-scan-shift-lane:
	scripts/check_scan_shift.sh rxeq_lane 6 $(LANE_CHAINS) $(LANE_NETLIST)

check-scan-shift-top:
	scripts/check_scan_shift.sh rxeq_top 52 $(TOP_CHAINS) $(TOP_NETLIST) $(LANE_NETLIST)

# rate switch A to B to A through the lane's switch cells with their SS and FF delays, then the lane bench's
# rate_switch run on the whole lane with the same delays
check-rate-switch:
	NUM_CORES=$(CHECK_THREADS) SPEF_SS=$(LANE_CHECK_SPEF) SPEF_FF=$(LANE_CHECK_SPEF) LANE_NETLIST=$(LANE_NETLIST) \
		scripts/check_rate_switch.sh $(LANE_CHECK_DB)

# the same runs on the lane inside the routed top, with each lane's SS and FF delays from the flat top: the switch
# bench for all eight lanes and the lane bench for two
check-rate-switch-top:
	NUM_CORES=$(CHECK_THREADS) scripts/check_rate_switch_top.sh $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_SPEF) $(LANE_SPEF)

# SLVT share of each level's cells
check-slvt: check-slvt-lane check-slvt-top

check-slvt-lane:
	python3 scripts/check_slvt.py $(LANE_NETLIST) rxeq_lane 28

check-slvt-top:
	python3 scripts/check_slvt.py $(TOP_NETLIST) rxeq_top 28

# rx tree of the lane in each mode, and core_clk flat across the top and its lanes
check-clock-tree: check-clock-tree-lane check-clock-tree-top

check-clock-tree-lane:
	NUM_CORES=$(CHECK_THREADS) INSERTION_LIMIT_PS=350 SKEW_LIMIT_PS=80 \
		scripts/check_clock_tree.sh rxeq_lane $(LANE_CHECK_DB) $(LANE_CHECK_SPEF)

check-clock-tree-top:
	NUM_CORES=$(CHECK_THREADS) INSERTION_LIMIT_PS=600 SKEW_LIMIT_PS=100 \
		scripts/check_clock_tree.sh rxeq_top $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_SPEF) $(LANE_SPEF)

# the top flat with all eight lanes, every mode at SS and FF
check-flat-timing:
	NUM_CORES=$(CHECK_THREADS) scripts/check_flat_timing.sh $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_SPEF) $(LANE_SPEF)

# proof that test_mode bypasses the reset synchronizer, the reason for the shift mode's false path at its catch flop
RESET_BYPASS_RTL ?= rtl/rxeq_reset_sync.sv
RESET_BYPASS_WORK ?= $(CHECKS)/reset_bypass/proof

check-reset-bypass:
	@fail() { echo "FAIL reset-bypass $(RESET_BYPASS_RTL): $$*"; exit 1; }; \
	for tool in sby yosys yosys-smtbmc yices-smt2; do \
		command -v $$tool > /dev/null || fail "$$tool not found"; \
	done; \
	[ -f $(RESET_BYPASS_RTL) ] || fail "file missing"; \
	rm -rf $(RESET_BYPASS_WORK) && mkdir -p $(dir $(RESET_BYPASS_WORK)) || fail "no work folder"; \
	RESET_SYNC_RTL=$(RESET_BYPASS_RTL) sby -d $(RESET_BYPASS_WORK) tests/checks/reset_bypass.sby \
		> $(RESET_BYPASS_WORK).log 2>&1; \
	code=$$?; \
	verdict=$$(cut -d' ' -f1 $(RESET_BYPASS_WORK)/status 2>/dev/null); \
	failed=$$(grep -o 'failed assertion [^ ]*' $(RESET_BYPASS_WORK).log | sed 's/.*\.//' | sort -u | tr '\n' ' '); \
	if [ $$code -eq 0 ] && [ "$$verdict" = PASS ]; then \
		echo "PASS reset-bypass $(RESET_BYPASS_RTL): rst and port_rst equal !rst_n with test_mode 1 in every state"; \
	elif [ -n "$$failed" ]; then \
		fail "assertion $${failed% } failed, counterexample in $(RESET_BYPASS_WORK)/engine_0/trace.vcd"; \
	else \
		fail "sby ended $${verdict:-without a verdict} (code $$code), $(RESET_BYPASS_WORK).log"; \
	fi

# closed-loop acquisition of the lane RTL from preset phase 64, on the channels of tests/cases/acquisition_runs.txt
check-acquisition:
	NUM_CORES=$(CHECK_THREADS) scripts/check_acquisition.sh

# each check on a damaged copy of its input, which it must fail
check-faults: $(addsuffix -fault,$(OWN_CHECKS)) check-rate-switch-lane-fault

check-reset-x-fault:
	rm -rf $(CHECKS)/faults/reset_x && mkdir -p $(CHECKS)/faults/reset_x && cp -r rtl $(CHECKS)/faults/reset_x/
	patch -s -p1 -d $(CHECKS)/faults/reset_x < tests/faults/reset_x_margin_phase.patch
	CHECK_WORK=$(CHECKS)/faults/reset_x/work scripts/expect_fail.sh \
		"^FAIL reset-x rxeq_lane rate_sel 0: a control output was unknown" scripts/check_reset_x.sh rxeq_lane $(CHECKS)/faults/reset_x/rtl

# the first SI pin in the netlist is tied low, which cuts one chain
check-scan-shift-fault:
	mkdir -p $(CHECKS)/faults/scan_shift
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(1'"'"'b0)/' $(LANE_NETLIST) > $(CHECKS)/faults/scan_shift/rxeq_lane.v
	CHECK_WORK=$(CHECKS)/faults/scan_shift/work scripts/expect_fail.sh "^FAIL scan-shift chain" \
		scripts/check_scan_shift.sh rxeq_lane 6 $(LANE_CHAINS) $(CHECKS)/faults/scan_shift/rxeq_lane.v

check-rate-switch-fault:
	rm -rf $(CHECKS)/faults/rate_switch && mkdir -p $(CHECKS)/faults/rate_switch/rtl
	cp rtl/rxeq_clock_switch.sv $(CHECKS)/faults/rate_switch/rtl/
	patch -s -p1 -d $(CHECKS)/faults/rate_switch < tests/faults/rate_switch_one_stage.patch
	NUM_CORES=$(CHECK_THREADS) SPEF_SS=$(LANE_CHECK_SPEF) SPEF_FF=$(LANE_CHECK_SPEF) LANE_NETLIST=$(LANE_NETLIST) \
		CHECK_WORK=$(CHECKS)/faults/rate_switch/work scripts/expect_fail.sh "^SS: FAIL rate-switch: to mode B" \
		scripts/check_rate_switch.sh $(LANE_CHECK_DB) $(CHECKS)/faults/rate_switch/rtl/rxeq_clock_switch.sv

check-rate-switch-top-fault:
	rm -rf $(CHECKS)/faults/rate_switch_top && mkdir -p $(CHECKS)/faults/rate_switch_top/rtl
	cp rtl/rxeq_clock_switch.sv $(CHECKS)/faults/rate_switch_top/rtl/
	patch -s -p1 -d $(CHECKS)/faults/rate_switch_top < tests/faults/rate_switch_one_stage.patch
	NUM_CORES=$(CHECK_THREADS) CHECK_WORK=$(CHECKS)/faults/rate_switch_top/work scripts/expect_fail.sh \
		"^SS u_lane0: FAIL rate-switch: to mode B" scripts/check_rate_switch_top.sh $(TOP_NETLIST) $(LANE_NETLIST) \
		$(TOP_SPEF) $(LANE_SPEF) $(CHECKS)/faults/rate_switch_top/rtl/rxeq_clock_switch.sv

# dec_data[0] and dec_data[1] trade output buffers, which leaves every delay annotated and the clocks as they were
check-rate-switch-lane-fault:
	mkdir -p $(CHECKS)/faults/rate_switch_lane
	sed -e 's/\.Y(dec_data\[0\]))/.Y(dec_data[swap]))/' -e 's/\.Y(dec_data\[1\]))/.Y(dec_data[0]))/' \
		-e 's/\.Y(dec_data\[swap\]))/.Y(dec_data[1]))/' $(LANE_NETLIST) > $(CHECKS)/faults/rate_switch_lane/rxeq_lane.v
	! cmp -s $(LANE_NETLIST) $(CHECKS)/faults/rate_switch_lane/rxeq_lane.v
	NUM_CORES=$(CHECK_THREADS) SPEF_SS=$(LANE_CHECK_SPEF) SPEF_FF=$(LANE_CHECK_SPEF) \
		LANE_NETLIST=$(CHECKS)/faults/rate_switch_lane/rxeq_lane.v CHECK_WORK=$(CHECKS)/faults/rate_switch_lane/work \
		scripts/expect_fail.sh "^SS: ERROR .*: dec_data [0-9a-f]*, expected" scripts/check_rate_switch.sh $(LANE_CHECK_DB)

# every inverter, XNOR and scan flip-flop swapped to SLVT
check-slvt-fault:
	mkdir -p $(CHECKS)/faults/slvt
	sed -E 's/\b((INVx[0-9]+|XNOR2x[0-9]+|SDFHx[0-9]+)_ASAP7_75t)_[LR] /\1_SL /' $(LANE_NETLIST) \
		> $(CHECKS)/faults/slvt/rxeq_lane.v
	scripts/expect_fail.sh "^FAIL slvt rxeq_lane" python3 scripts/check_slvt.py $(CHECKS)/faults/slvt/rxeq_lane.v rxeq_lane 28

check-clock-tree-fault:
	mkdir -p $(CHECKS)/faults/clock_tree
	DB=$(LANE_CHECK_DB) OUT=$(CHECKS)/faults/clock_tree/skewed.odb NUM_CORES=$(CHECK_THREADS) \
		openroad -no_init -exit -threads $(CHECK_THREADS) tests/faults/clock_tree_skew.tcl
	NUM_CORES=$(CHECK_THREADS) INSERTION_LIMIT_PS=350 SKEW_LIMIT_PS=80 CHECK_WORK=$(CHECKS)/faults/clock_tree/work \
		scripts/expect_fail.sh "^FAIL clock-tree rxeq_lane func_a" \
		scripts/check_clock_tree.sh rxeq_lane $(CHECKS)/faults/clock_tree/skewed.odb $(LANE_CHECK_SPEF)

# flat timing without the lane's parasitics
check-flat-timing-fault:
	CHECK_WORK=$(CHECKS)/faults/flat_timing/work scripts/expect_fail.sh "^FAIL flat-timing: .* missing" \
		scripts/check_flat_timing.sh $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_SPEF) $(CHECKS)/faults/missing.spef

# rst without its bypass
# the three-tap lane, which the patch restores, runs away from some of the check's channels
check-acquisition-fault:
	rm -rf $(CHECKS)/faults/acquisition && mkdir -p $(CHECKS)/faults/acquisition && cp -r rtl $(CHECKS)/faults/acquisition/
	patch -s -p1 -d $(CHECKS)/faults/acquisition < tests/faults/acquisition_three_taps.patch
	NUM_CORES=$(CHECK_THREADS) CHECK_WORK=$(CHECKS)/faults/acquisition/work scripts/expect_fail.sh "^FAIL acquisition:" \
		scripts/check_acquisition.sh $(CHECKS)/faults/acquisition/rtl

check-reset-bypass-fault:
	rm -rf $(CHECKS)/faults/reset_bypass && mkdir -p $(CHECKS)/faults/reset_bypass/rtl
	cp rtl/rxeq_reset_sync.sv $(CHECKS)/faults/reset_bypass/rtl/
	patch -s -p1 -d $(CHECKS)/faults/reset_bypass < tests/faults/reset_bypass_removed.patch
	scripts/expect_fail.sh "^FAIL reset-bypass .*: assertion rst_bypass failed" \
		$(MAKE) --no-print-directory check-reset-bypass RESET_BYPASS_RTL=$(CHECKS)/faults/reset_bypass/rtl/rxeq_reset_sync.sv \
		RESET_BYPASS_WORK=$(CHECKS)/faults/reset_bypass/work
