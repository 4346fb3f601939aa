# Release 1.1 of the top, made as an ECO on the routed 1.0 layout.  The
# patches in eco/ apply to a copy of the RTL and bench, and rtl/ and tb/
# stay at 1.0, so that the released layout is rebuilt from them unchanged.
ECO := $(BUILD)/levin_bwm_eco
ECO_SOURCES := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
DESIGN_JSON_levin_bwm_eco := designs/levin_bwm_eco.json

# What each level's checks judge: the partition as built, and the top of
# release 1.1, which is the 1.0 top with the ECO.  The 1.0 top keeps its
# own configuration, signoff/levin_bwm.toml.
RESULT_bwm_quadrant := $(BUILD)/bwm_quadrant
RESULT_levin_bwm := $(ECO)
CONFIG_bwm_quadrant := signoff/bwm_quadrant.toml
CONFIG_levin_bwm := signoff/levin_bwm_eco.toml
DESIGN_bwm_quadrant := designs/bwm_quadrant.json
DESIGN_levin_bwm := designs/levin_bwm_eco.json
EARLY_DEF_bwm_quadrant := $(BUILD)/bwm_quadrant/place.def
EARLY_DEF_levin_bwm := $(ECO)/repair.def
STAGES_bwm_quadrant := $(BUILD)/bwm_quadrant/synth_stages
STAGES_levin_bwm := $(ECO)/synth_stages

# patched copy
$(BUILD)/eco/sources.sum: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv models/*.sv) FORCE
	$(update_sum)

$(ECO_SOURCES)/sources.sum: $(BUILD)/eco/sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb models $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	cp $< $@

.PHONY: eco-sources synth-levin_bwm_eco
eco-sources: $(ECO_SOURCES)/sources.sum

# reference netlist of release 1.1
$(ECO)/synth.sum: $(DESIGN_JSON_levin_bwm_eco) $(ECO_SOURCES)/sources.sum $(SYNTHESIS_SCRIPTS) \
		$(call constraints_of,levin_bwm) $(KIT) $(BUILD)/bwm_quadrant/bwm_quadrant_slow.lib FORCE
	$(update_sum)

$(ECO)/synth.v: $(ECO)/synth.sum
	$(call SYNTHESIZE,$(DESIGN_JSON_levin_bwm_eco),constraints/levin_bwm.func.sdc,$(ECO),bwm_quadrant) \
		> $(ECO)/synth.log 2>&1 || (tail -20 $(ECO)/synth.log; exit 1)
	tclsh scripts/cell_report.tcl $(ECO)/synth.v $(KIT) > $(ECO)/synth_summary.txt
	cat $(ECO)/synth_summary.txt

synth-levin_bwm_eco: $(ECO)/synth.v

# cones of the changed registers, taken from the new netlist into the layout
$(ECO)/cones.sum: scripts/eco_cones.py eco/sublink_loss_registers.txt $(ECO)/synth.v $(BUILD)/levin_bwm/eco.odb $(KIT) FORCE
	$(update_sum)

$(ECO)/cones.tcl: $(ECO)/cones.sum
	python3 scripts/eco_cones.py $(ECO)/synth.v $(BUILD)/levin_bwm/eco.v $(BUILD)/kit/lib \
		eco/sublink_loss_registers.txt $@

# the ECO on the routed 1.0 top, to GDS
$(ECO)/eco.sum: flow/levin_bwm/sublink_loss.tcl flow/levin_bwm/setup.tcl $(FLOW_SCRIPTS) $(call level_scripts,levin_bwm) \
		$(call constraints_of,levin_bwm) $(KIT) $(BUILD)/levin_bwm/eco.odb $(ECO)/cones.tcl \
		$(call block_views,levin_bwm) FORCE
	$(update_sum)

$(ECO)/eco.odb: $(ECO)/eco.sum
	mkdir -p $(ECO)/reports
	$(PLACE_AND_ROUTE) flow/levin_bwm/sublink_loss.tcl > $(ECO)/eco.log 2>&1 || (tail -30 $(ECO)/eco.log; exit 1)

$(ECO)/gds.sum: scripts/gds.py $(ECO)/eco.odb $(KIT) $(BUILD)/bwm_quadrant/final.gds FORCE
	$(update_sum)

$(ECO)/final.gds: $(ECO)/gds.sum
	klayout -zz -r scripts/gds.py -rd design=levin_bwm -rd def=$(ECO)/final.def \
		-rd lefs="$(CELL_LEFS) $(BUILD)/bwm_quadrant/bwm_quadrant.lef" \
		-rd gds="$(CELL_GDS) $(BUILD)/bwm_quadrant/final.gds" \
		-rd empty="fakeram_.*|fakeregfile_.*" -rd out=$@ > $(ECO)/gds.log 2>&1 \
		|| { tail -20 $(ECO)/gds.log; exit 1; }
	tail -2 $(ECO)/gds.log

$(ECO)/levin_bwm.png: $(ECO)/eco.odb flow/picture.tcl
	PICTURE_LEVEL=levin_bwm PICTURE_DEF=$(ECO)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(ECO)/picture.log 2>&1 || (tail -20 $(ECO)/picture.log; exit 1)

.PHONY: eco-levin_bwm gds-levin_bwm_eco picture-levin_bwm_eco clock-layers-levin_bwm_eco
eco-levin_bwm: $(ECO)/eco.odb
clock-layers-levin_bwm_eco: $(ECO)/eco.odb
	tclsh scripts/clock_layers.tcl levin_bwm $(ECO)/final.def

gds-levin_bwm_eco: $(ECO)/final.gds
picture-levin_bwm_eco: $(ECO)/levin_bwm.png
