SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk

SIGNOFF_CORES ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: designs function mutants layout early checks equivalence routed scan-shift four-state ci signoff \
	pictures clean

# design descriptions from the RTL hierarchy
designs:
	python3 scripts/design_json.py
	git diff --exit-code designs/

# lock, design rules, testbench and coverage on the RTL, and the mutation
# check, each level
FUNCTION_CHECKS := lock,design,bench,coverage

define function_rules
.PHONY: function-$(1) mutants-$(1)
function-$(1):
	env -u LAYOUT_SCAN_FREE signoff run $(CONFIG_$(1)) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/$(1).function
	env -u LAYOUT_SCAN_FREE signoff run $(CONFIG_$(1)_1200) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/$(1)_1200.function

mutants-$(1):
	env -u LAYOUT_SCAN_FREE signoff run $(CONFIG_$(1)) --only mutants -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/$(1).mutants
endef

$(foreach level,$(LEVELS),$(eval $(call function_rules,$(level))))

function: $(foreach level,$(LEVELS),function-$(level))
mutants: $(foreach level,$(LEVELS),mutants-$(level))

# the flow at full size through detailed routing, ECO and GDS at both levels
layout: gds-bwm_quadrant abstract-bwm_quadrant gds-levin_bwm

# constraints and taps on the placed databases, by the 1.2 GHz grade's
# constraints that built them; the 1.1 GHz grade's differ in figures only
early: layout
	$(foreach level,$(LEVELS),env -u LAYOUT_SCAN_FREE signoff run $(CONFIG_$(level)_1200) --early $(EARLY_DEF_$(level)) \
		-j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(level)_1200.early &&) true

# floorplan and scan targets on the placed layouts, clock layers on the routed ones
checks: layout
	$(MAKE) --no-print-directory check-bwm_quadrant clock-layers-bwm_quadrant check-levin_bwm clock-layers-levin_bwm

# The sign-off command's layout and timing checks on each routed level:
# macros, supply connections, opens, shorts, router DRC, slack and
# transitions.  Unconstrained endpoints and constraints that match nothing
# are judged by the early check on the placed layouts, whose constraints are
# the same.  Items that signoff/pending lists leave the verdict open, not
# failed.
ROUTED_CHECKS := placement,macros,grid,routing,parasitics,slack,electrical

routed: layout
	$(foreach config,$(foreach level,$(LEVELS),$(CONFIG_$(level)) $(CONFIG_$(level)_1200)),\
		env -u LAYOUT_SCAN_FREE signoff run $(config) --only $(ROUTED_CHECKS) \
		-j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(basename $(notdir $(config))).routed &&) true

# every scan chain of the final netlists flushed in the simulator
scan-shift: layout
	$(SCAN_SHIFT) bwm_quadrant $(RESULT_bwm_quadrant)/eco.v $(BUILD)/scan/bwm_quadrant
	$(SCAN_SHIFT) levin_bwm $(RESULT_levin_bwm)/eco.v $(BUILD)/scan/levin_bwm $(RESULT_bwm_quadrant)/eco.v

# both levels from an unknown start, each reset case under its own key
# (four_state:LEVEL for power-up); the partition has no AXI reset
four-state:
	status=0; \
	for level in $(LEVELS); do \
		for reset_case in power_up axi_first second_reset long_reset; do \
			[ $$reset_case = axi_first ] && [ $$level = bwm_quadrant ] && continue; \
			key=four_state_$$reset_case:$$level; \
			[ $$reset_case = power_up ] && key=four_state:$$level; \
			design=$(DESIGN_bwm_quadrant); [ $$level = levin_bwm ] && design=$(DESIGN_levin_bwm); \
			scripts/pending_or_fail.sh $$key $(FOUR_STATE) -c $$reset_case $$design \
				$(BUILD)/reset/$$level/$$reset_case || status=1; \
		done; \
	done; \
	exit $$status

# flat timing of the top with the partitions as netlists at both grades,
# and a clock report of each level, from copies of the final results
TIMING := $(BUILD)/timing

.PHONY: flat-timing clock-reports
flat-timing: layout
	rm -rf $(TIMING)/flat_inputs
	for level in $(LEVELS); do \
		mkdir -p $(TIMING)/flat_inputs/$$level && \
		result=$(RESULT_bwm_quadrant); [ $$level = levin_bwm ] && result=$(RESULT_levin_bwm); \
		cp -p $$result/eco.v $$result/final.spef $(TIMING)/flat_inputs/$$level/ || exit 2; \
	done
	status=0; \
	for grade in 1100 1200; do for mode in func shift; do for role in slow fast; do \
		SPEED_GRADE=$$grade FLAT_MODE=$$mode SIGNOFF_ROLE=$$role FLAT_INPUTS=$(TIMING)/flat_inputs FLAT_OUT=$(TIMING) \
			$(PLACE_AND_ROUTE) scripts/flat_timing.tcl > $(TIMING)/flat_$${mode}_$${role}_$$grade.log 2>&1; \
		code=$$?; grep -E '^(flat_|FAIL |ERROR )' $(TIMING)/flat_$${mode}_$${role}_$$grade.log; \
		if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; done; done; \
	scripts/pending_or_fail.sh flat_timing:levin_bwm bash -c "exit $$status"

# static IR drop of the top at both grades, each partition's current at
# its own grade's sign-off figure spread along its supply pins, from copies
# of the final results
IR := $(BUILD)/ir

.PHONY: ir-top
ir-top: layout
	rm -rf $(IR)/inputs
	mkdir -p $(IR)/inputs/levin_bwm $(IR)/inputs/bwm_quadrant
	cp -p $(RESULT_levin_bwm)/final.def $(RESULT_levin_bwm)/final.spef $(IR)/inputs/levin_bwm/
	cp -p $(BUILD)/bwm_quadrant/bwm_quadrant.lef $(BUILD)/bwm_quadrant/bwm_quadrant_typical.lib $(IR)/inputs/bwm_quadrant/
	status=0; \
	for grade in 1100 1200; do for net in VDD VSS; do \
		IR_GRADE=$$grade IR_NET=$$net IR_INPUTS=$(IR)/inputs IR_OUT=$(IR)/$$grade \
			$(PLACE_AND_ROUTE) scripts/ir_top.tcl > $(IR)/ir_top_$${net}_$$grade.log 2>&1; \
		code=$$?; grep -E '^(ir_top|FAIL |ERROR )' $(IR)/ir_top_$${net}_$$grade.log; \
		if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; done; \
	scripts/pending_or_fail.sh ir_top:levin_bwm bash -c "exit $$status"

define clock_report_rules
.PHONY: clock-report-$(1)
clock-report-$(1): layout
	rm -rf $(TIMING)/clock_inputs_$(1)
	mkdir -p $(foreach level,$(1) $(HARDENED_$(1)),$(TIMING)/clock_inputs_$(1)/$(level))
	cp -p $(RESULT_$(1))/eco.odb $(TIMING)/clock_inputs_$(1)/$(1)/
	$(foreach block,$(HARDENED_$(1)),cp -p $(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib \
		$(BUILD)/$(block)/$(block)_fast.lib $(TIMING)/clock_inputs_$(1)/$(block)/ &&) true
	status=0; \
	for role in slow fast; do \
		CLOCK_LEVEL=$(1) SIGNOFF_ROLE=$$$$role CLOCK_INPUTS=$(TIMING)/clock_inputs_$(1) CLOCK_OUT=$(TIMING) \
			$$(PLACE_AND_ROUTE) scripts/clock_report.tcl > $(TIMING)/clock_$(1)_$$$$role.log 2>&1; \
		code=$$$$?; grep -E '^(clock_|FAIL |ERROR )' $(TIMING)/clock_$(1)_$$$$role.log; \
		if [ $$$$code -gt $$$$status ]; then status=$$$$code; fi; \
	done; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call clock_report_rules,$(level))))

clock-reports: $(foreach level,$(LEVELS),clock-report-$(level))

# the worst path of each unit, setup at SS aged and hold at FF fresh, at
# both grades, from the final results in place
.PHONY: unit-paths
unit-paths: layout
	mkdir -p $(TIMING)
	for level in $(LEVELS); do for grade in 1100 1200; do for role in slow fast; do \
		UNIT_LEVEL=$$level SPEED_GRADE=$$grade SIGNOFF_ROLE=$$role UNIT_OUT=$(TIMING) \
			$(PLACE_AND_ROUTE) scripts/unit_paths.tcl > $(TIMING)/units_$${level}_$${grade}_$$role.log 2>&1 \
			|| { tail -5 $(TIMING)/units_$${level}_$${grade}_$$role.log; exit 1; }; \
		column -t -s "$$(printf '\t')" $(TIMING)/units_$${level}_$${grade}_$$role.tsv | cut -c1-160; \
	done; done; done

# Two lanes side by side: the checks on the sources with the top's mutation
# check, the longest target, and the flow with the checks on its results,
# followed by the partition's mutation check.  Each lane runs its targets
# one at a time with pinned thread counts, so that together they fit the
# machine's 15 cores.
CI_SOURCES := designs function four-state mutants-levin_bwm
CI_LAYOUT := layout early checks equivalence routed scan-shift flat-timing clock-reports ir-top \
	mutants-bwm_quadrant
SOURCE_CORES ?= 4

.PHONY: ci-sources ci-layout
ci-sources:
	for target in $(CI_SOURCES); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory SIGNOFF_CORES=$(SOURCE_CORES) $$target || exit 1; \
		echo "ci: $$target took $$(( $$(date +%s) - start )) s"; \
	done

ci-layout:
	for target in $(CI_LAYOUT); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$target || exit 1; \
		echo "ci: $$target took $$(( $$(date +%s) - start )) s"; \
	done

ci:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory ci-sources > $(BUILD)/ci-sources.log 2>&1 & sources=$$!; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-layout; status=$$?; \
	echo "ci-layout ended after $$(( $$(date +%s) - start )) s with status $$status"; \
	wait $$sources; sources_status=$$?; \
	cat $(BUILD)/ci-sources.log; \
	echo "ci-sources ended after $$(( $$(date +%s) - start )) s with status $$sources_status"; \
	[ $$status -eq 0 ] && [ $$sources_status -eq 0 ]

# The whole sign-off: every level rebuilt to GDS, the sign-off command's
# whole runs of the partition at both grades side by side, beside them the
# project's own checks of what the command does not measure, and then the
# top's whole runs, one at a time, whose levels check reads the partition's
# run of the same grade.  Only one make runs at a time, because the stages'
# sum files are rewritten by each.  SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := four-state checks scan-shift flat-timing clock-reports ir-top
signoff_config = env -u LAYOUT_SCAN_FREE signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	> $(BUILD)/signoff-$(basename $(notdir $(1))).log 2>&1

signoff: layout
	start=$$(date +%s); \
	$(call signoff_config,$(CONFIG_bwm_quadrant)) & partition=$$!; \
	$(call signoff_config,$(CONFIG_bwm_quadrant_1200)) & partition_1200=$$!; \
	$(MAKE) --no-print-directory THREADS=4 $(OWN_CHECKS) > $(BUILD)/own-checks.log 2>&1; own=$$?; \
	wait $$partition; partition_status=$$?; \
	wait $$partition_1200; partition_1200_status=$$?; \
	tail -40 $(BUILD)/signoff-bwm_quadrant.log $(BUILD)/signoff-bwm_quadrant_1200.log; \
	$(call signoff_config,$(CONFIG_levin_bwm)); top_status=$$?; \
	tail -60 $(BUILD)/signoff-levin_bwm.log; \
	$(call signoff_config,$(CONFIG_levin_bwm_1200)); top_1200_status=$$?; \
	tail -60 $(BUILD)/signoff-levin_bwm_1200.log; \
	cat $(BUILD)/own-checks.log; \
	echo "signoff: partition $$partition_status and $$partition_1200_status, own checks $$own," \
		"top $$top_status and $$top_1200_status, $$(( $$(date +%s) - start )) s"; \
	[ $$partition_status -eq 0 ] && [ $$partition_1200_status -eq 0 ] && [ $$own -eq 0 ] && \
		[ $$top_status -eq 0 ] && [ $$top_1200_status -eq 0 ]

pictures: picture-bwm_quadrant picture-levin_bwm

clean:
	rm -rf $(BUILD)/*

# the last netlist of each level against its RTL
equivalence: layout
	$(foreach level,$(LEVELS),$(PROVE_LEVEL) $(level) $(RESULT_$(level))/eco.v $(STAGES_$(level)) \
		$(RESULT_$(level))/equivalence $(DESIGN_$(level)) &&) true
include flow/handoff.mk
