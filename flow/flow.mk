include tools/tools.mk

BUILD := build
export FLOW_HOME
export LAYOUT_SCAN_FREE := 1

PARTITIONS := bwm_quadrant
TOP := levin_bwm
LEVELS := $(PARTITIONS) $(TOP)
STAGES := floorplan pdn place cts route eco

DESIGN_JSON_bwm_quadrant := designs/bwm_quadrant.json
DESIGN_JSON_levin_bwm := designs/levin_bwm.json
HARDENED_levin_bwm := $(PARTITIONS)

# what each level's checks judge
$(foreach level,$(LEVELS),$(eval RESULT_$(level) := $(BUILD)/$(level)))
$(foreach level,$(LEVELS),$(eval CONFIG_$(level) := signoff/$(level).toml))
# Each level is signed off at both speed grades on one layout, which the
# constraints build for the 1.2 GHz grade.
$(foreach level,$(LEVELS),$(eval CONFIG_$(level)_1200 := signoff/$(level)_1200.toml))
$(foreach level,$(LEVELS),$(eval DESIGN_$(level) := $(DESIGN_JSON_$(level))))
$(foreach level,$(LEVELS),$(eval EARLY_DEF_$(level) := $(BUILD)/$(level)/place.def))
$(foreach level,$(LEVELS),$(eval STAGES_$(level) := $(BUILD)/$(level)/synth_stages))

# The view that the top takes of each partition: the routed and repaired
# database, so that the top's tree is balanced against the clock latency
# of the finished partition.  A view from before the clock tree puts every
# flop's clock pin on the partition's clk port, which the top's tree cannot
# drive; one from the tree alone (cts) is an estimate.
ABSTRACT_STAGE ?= eco
VIEW_CORNERS := slow typical fast

KIT := $(BUILD)/kit/manifest.tsv
FLOW_SCRIPTS := flow/lib.tcl flow/scan.tcl $(PLACE_AND_ROUTE_SCRIPTS)
# procedures that one level's stages share
level_scripts = $(wildcard flow/$(1)/procs/*.tcl)
# Each level's stages read only its own constraints and the shared
# derates, so a change at the top leaves the partition's layout as it is.
CONSTRAINTS_SHARED := constraints/long_life.sdc constraints/speed_grade.sdc
constraints_of = $(wildcard constraints/$(1).*.sdc) $(CONSTRAINTS_SHARED)

# A stage reruns when the content of its inputs changes.  Its sum file is
# written afresh every time but replaced only when the sums differ, so make
# sees a new date only then.
define update_sum
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE kit
FORCE:

kit: $(KIT)

$(BUILD)/kit.sum: flow/kit.tcl FORCE
	$(update_sum)

$(KIT): $(BUILD)/kit.sum
	tclsh flow/kit.tcl $(BUILD)/kit

# synthesis
define synthesis_rules
$(BUILD)/$(1)/synth.sum: $$(DESIGN_JSON_$(1)) $$(shell tclsh flow/design_files.tcl $$(DESIGN_JSON_$(1))) \
		$(SYNTHESIS_SCRIPTS) $$(call constraints_of,$(1)) $(KIT) \
		$(foreach block,$(HARDENED_$(1)),$(BUILD)/$(block)/$(block)_slow.lib) FORCE
	$$(update_sum)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	$$(call SYNTHESIZE,$$(DESIGN_JSON_$(1)),constraints/$(1).func.sdc,$(BUILD)/$(1),$(HARDENED_$(1))) \
		> $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	tclsh scripts/cell_report.tcl $(BUILD)/$(1)/synth.v $(KIT) > $(BUILD)/$(1)/synth_summary.txt
	cat $(BUILD)/$(1)/synth_summary.txt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef

# layout stages, each from the database of the one before
define stage_rules
$(BUILD)/$(1)/$(2).sum: flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(FLOW_SCRIPTS) $$(call level_scripts,$(1)) $$(call constraints_of,$(1)) $(KIT) $(3) FORCE
	$$(update_sum)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$(PLACE_AND_ROUTE) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/$(2).log; exit 1)

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

# every view of the hardened blocks that a level's stages read
block_views = $(foreach block,$(HARDENED_$(1)),$(BUILD)/$(block)/$(block).lef \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib $(BUILD)/$(block)/$(block)_$(corner).latency))

# what the top's ECO stage times flat: the partitions' final results
# (netlist and parasitics beside the database), and its own scripts for that
block_results = $(if $(HARDENED_$(1)),flow/$(1)/hold_trim.tcl flow/$(1)/flat_paths.tcl \
	$(foreach block,$(HARDENED_$(1)),$(BUILD)/$(block)/eco.odb))

define level_rules
$(call synthesis_rules,$(1))
$(call stage_rules,$(1),floorplan,$(BUILD)/$(1)/synth.v $(call block_views,$(1)))
$(call stage_rules,$(1),pdn,$(BUILD)/$(1)/floorplan.odb $(call block_views,$(1)))
$(call stage_rules,$(1),place,$(BUILD)/$(1)/pdn.odb $(call block_views,$(1)))
$(call stage_rules,$(1),cts,$(BUILD)/$(1)/place.odb $(call block_views,$(1)))
$(call stage_rules,$(1),route,$(BUILD)/$(1)/cts.odb $(call block_views,$(1)))
$(call stage_rules,$(1),eco,$(BUILD)/$(1)/route.odb $(call block_views,$(1)) $(call block_results,$(1)))

.PHONY: check-$(1) picture-$(1) clock-layers-$(1)
clock-layers-$(1): $(BUILD)/$(1)/eco.odb
	tclsh scripts/clock_layers.tcl $(1) $(BUILD)/$(1)/final.def

check-$(1): $(BUILD)/$(1)/place.odb
	CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/place.def $(PLACE_AND_ROUTE) scripts/check_layout.tcl

picture-$(1): $(BUILD)/$(1)/$(1).png

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/eco.odb flow/picture.tcl
	PICTURE_LEVEL=$(1) PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl \
		> $(BUILD)/$(1)/picture.log 2>&1 || (tail -20 $(BUILD)/$(1)/picture.log; exit 1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition views for the top, one session a corner, each with its corner's
# derates: aging only in the slow view, so that the fast view is FF fresh
define abstract_rules
$(BUILD)/$(1)/abstract.sum: flow/$(1)/abstract.tcl flow/$(1)/setup.tcl $(FLOW_SCRIPTS) $$(call constraints_of,$(1)) \
		$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb FORCE
	$$(update_sum)

$(BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).latency) &: \
		$(BUILD)/$(1)/abstract.sum
	$$(foreach corner,$(VIEW_CORNERS),VIEW_STAGE=$(ABSTRACT_STAGE) VIEW_CORNER=$$(corner) SIGNOFF_ROLE=$$(corner) VIEW_WITHOUT_DRIVERS=1 \
		$(PLACE_AND_ROUTE) flow/$(1)/abstract.tcl > $(BUILD)/$(1)/abstract.$$(corner).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/abstract.$$(corner).log; exit 1; };)

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

# GDS of each level from its final DEF: the kit's cell layouts and, at the
# top, the partitions' own GDS merged in.  The SRAMs have no layout in the
# kit and stay empty cells.
CELL_GDS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEFS = $(BUILD)/kit/lef/asap7_tech.lef $(foreach flavor,L R SL,$(BUILD)/kit/lef/asap7sc7p5t_28_$(flavor).lef) \
	$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(BUILD)/kit/lef/$(macro).lef)

define gds_rules
$(BUILD)/$(1)/gds.sum: scripts/gds.py $(BUILD)/$(1)/eco.odb $(KIT) \
		$(foreach block,$(HARDENED_$(1)),$(BUILD)/$(block)/final.gds) FORCE
	$$(update_sum)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sum
	klayout -zz -r scripts/gds.py -rd design=$(1) -rd def=$(BUILD)/$(1)/final.def \
		-rd lefs="$(CELL_LEFS) $(foreach block,$(HARDENED_$(1)),$(BUILD)/$(block)/$(block).lef)" \
		-rd gds="$(CELL_GDS) $(foreach block,$(HARDENED_$(1)),$(BUILD)/$(block)/final.gds)" \
		-rd empty="fakeram_.*|fakeregfile_.*" -rd out=$$@ > $(BUILD)/$(1)/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	tail -2 $(BUILD)/$(1)/gds.log

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))
