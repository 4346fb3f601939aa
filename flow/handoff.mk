# Hand-off views of each level from copies of its final results, and
# timing reports on those copies.  No layout is built here: each level
# needs its results in place and stops where one is missing.
HANDOFF := $(BUILD)/handoff
TIMING_REPORTS := $(BUILD)/timing_reports
HANDOFF_CORNERS := ss_aged ss_fresh ff_fresh
HANDOFF_MODES := func shift
SPEED_GRADES := 1100 1200
HANDOFF_THREADS := 4

handoff handoff-% timing-reports timing-reports-% handoff-timing: THREADS = $(HANDOFF_THREADS)

# A partition hands off the abstract and timing views that the top was
# built and signed off with, and adds its fresh corners.  The top's views
# are all written here.
handoff_copies = $(if $(filter $(1),$(PARTITIONS)),$(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib))
handoff_views = $(if $(filter $(1),$(PARTITIONS)),ss_fresh ff_fresh,$(HANDOFF_CORNERS))

# stops the recipe with the tail of a session's log
define handoff_run
> $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(foreach block,$(HARDENED_$(1)),handoff-$(block))
	for file in eco.odb eco.v final.def final.spef final.gds $(call handoff_copies,$(1)); do \
		test -s $(RESULT_$(1))/$$$$file || { echo "missing $(RESULT_$(1))/$$$$file"; exit 2; }; \
	done
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1) $(HANDOFF)/work/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1) $(HANDOFF)/work/$(1)/clock_inputs/$(1)

# copies of the final results
	cp -p $(RESULT_$(1))/eco.odb $(HANDOFF)/$(1)/$(1).odb
	cp -p $(RESULT_$(1))/eco.v $(HANDOFF)/$(1)/$(1).v
	cp -p $(RESULT_$(1))/final.def $(HANDOFF)/$(1)/$(1).def
	cp -p $(RESULT_$(1))/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp -p $(RESULT_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	$(foreach file,$(call handoff_copies,$(1)),cp -p $(RESULT_$(1))/$(file) $(HANDOFF)/$(1)/ &&) true

# via resistance of the database that the SPEF was extracted from
	HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF) \
		$$(PLACE_AND_ROUTE) scripts/handoff_vias.tcl $(call handoff_run,$(HANDOFF)/logs/$(1)/vias.log)

# abstract
	$(if $(call handoff_copies,$(1)),,HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF) \
		$$(PLACE_AND_ROUTE) scripts/handoff_lef.tcl $(call handoff_run,$(HANDOFF)/logs/$(1)/lef.log))

# timing views from a copy of the constraints without driving cells
	mkdir -p $(HANDOFF)/work/$(1)/constraints
	for sdc in $(call constraints_of,$(1)); do \
		sed '/^\s*set_driving_cell /d' $$$$sdc > $(HANDOFF)/work/$(1)/$$$$sdc || exit 1; \
	done
	for corner in $(call handoff_views,$(1)); do \
		HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$$$corner HANDOFF_DIR=$(HANDOFF) \
			HANDOFF_VIEW_SDC=$(HANDOFF)/work/$(1)/constraints/$(1).func.sdc \
			$$(PLACE_AND_ROUTE) scripts/handoff_view.tcl $(call handoff_run,$(HANDOFF)/logs/$(1)/view_$$$$corner.log); \
	done

# constraints of each grade and mode, as sign-off reads them
	for grade in $(SPEED_GRADES); do for mode in $(HANDOFF_MODES); do \
		env -u LAYOUT_SCAN_FREE SPEED_GRADE=$$$$grade HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$$$mode HANDOFF_DIR=$(HANDOFF) \
			$$(PLACE_AND_ROUTE) scripts/handoff_sdc.tcl \
			$(call handoff_run,$(HANDOFF)/logs/$(1)/sdc_$$$${mode}_$$$$grade.log); \
	done; done

# clock layers and clock reports on the copies
	tclsh scripts/clock_layers.tcl $(1) $(HANDOFF)/$(1)/$(1).def > $(HANDOFF)/$(1)/clock_layers.txt; \
		status=$$$$?; cat $(HANDOFF)/$(1)/clock_layers.txt; exit $$$$status
	ln -s $(abspath $(HANDOFF)/$(1)/$(1).odb) $(HANDOFF)/work/$(1)/clock_inputs/$(1)/eco.odb
	$(foreach block,$(HARDENED_$(1)),ln -s $(abspath $(HANDOFF)/$(block)) $(HANDOFF)/work/$(1)/clock_inputs/$(block) &&) true
	for role in slow fast; do \
		CLOCK_LEVEL=$(1) SIGNOFF_ROLE=$$$$role CLOCK_INPUTS=$(HANDOFF)/work/$(1)/clock_inputs CLOCK_OUT=$(HANDOFF)/work/$(1) \
			$$(PLACE_AND_ROUTE) scripts/clock_report.tcl > $(HANDOFF)/logs/$(1)/clock_$$$$role.log 2>&1; \
		status=$$$$?; \
		grep -E '^(clock_|FAIL |ERROR )' $(HANDOFF)/logs/$(1)/clock_$$$$role.log > $(HANDOFF)/$(1)/clock_$$$$role.txt; \
		grep -E '^(clock_(skew|insertion_mean|slew_max)|clock_report|FAIL |ERROR )' $(HANDOFF)/$(1)/clock_$$$$role.txt; \
		[ $$$$status -eq 0 ] || exit 1; \
		cp $(HANDOFF)/work/$(1)/clock_$(1)_$$$$role.txt $(HANDOFF)/$(1)/clock_report_$$$$role.txt || exit 1; \
	done
	rm -rf $(HANDOFF)/work/$(1)
	rmdir --ignore-fail-on-non-empty $(HANDOFF)/work
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# the release and the commit that the views were built from
RELEASE := 1.4
RELEASE_COMMIT = $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))
	tclsh scripts/handoff_manifest.tcl flow/handoff.tsv $(HANDOFF) $(HANDOFF)/manifest.tsv \
		"release $(RELEASE), grades 1.1 GHz and 1.2 GHz on one layout, commit $(RELEASE_COMMIT)"

# setup and hold of each mode and corner, one session each, on the hand-off's
# copies; the whole target renews the hand-off and its manifest first
define timing_report_rules
.PHONY: timing-reports-$(1)
timing-reports-$(1): handoff-$(1)
	rm -rf $(TIMING_REPORTS)/$(1)
	mkdir -p $(TIMING_REPORTS)/$(1)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$$$corner HANDOFF_MODE=$$$$mode HANDOFF_DIR=$(HANDOFF) TIMING_REPORTS=$(TIMING_REPORTS) \
			$$(PLACE_AND_ROUTE) scripts/timing_report.tcl \
			$(call handoff_run,$(TIMING_REPORTS)/$(1)/$$$${mode}_$$$$corner.log); \
		grep -E '^timing_(setup|hold)_wns' $(TIMING_REPORTS)/$(1)/$$$${mode}_$$$$corner.log; \
	done; done
endef

$(foreach level,$(LEVELS),$(eval $(call timing_report_rules,$(level))))

.PHONY: timing-reports
timing-reports: handoff $(foreach level,$(LEVELS),timing-reports-$(level))
	( printf 'level\tmode\tcorner\tsetup_wns_ps\tsetup_failing\thold_wns_ps\thold_failing\tslew\tcapacitance\tfanout\n'; \
		cat $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
			$(TIMING_REPORTS)/$(level)/$(mode)_$(corner).tsv))) ) > $(TIMING_REPORTS)/summary.tsv
	column -t $(TIMING_REPORTS)/summary.tsv

# each level at each grade as chip integration times it, from the
# hand-off's netlist, SPEF and resolved SDC, beside the sign-off command's
# figures of the grade's configuration on the same layout
HANDOFF_TIMING := $(BUILD)/handoff_timing
HANDOFF_TIMING_CORNERS := ss_aged ff_fresh

.PHONY: handoff-timing
handoff-timing: handoff
	rm -rf $(HANDOFF_TIMING)
	status=0; \
	for grade in $(SPEED_GRADES); do for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do \
	for corner in $(HANDOFF_TIMING_CORNERS); do \
		mkdir -p $(HANDOFF_TIMING)/logs; \
		log=$(HANDOFF_TIMING)/logs/$${level}_$${grade}_$${mode}_$$corner.log; \
		SPEED_GRADE=$$grade HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) \
			HANDOFF_TIMING=$(HANDOFF_TIMING) $(PLACE_AND_ROUTE) scripts/handoff_timing.tcl > $$log 2>&1; \
		code=$$?; grep -E '^(handoff_(setup|hold)_wns|FAIL |ERROR )' $$log; \
		if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; done; done; done; \
	exit $$status
	tclsh scripts/handoff_compare.tcl $(HANDOFF) $(SIGNOFF_OUT) $(HANDOFF_TIMING) $(foreach level,$(LEVELS),$(level)=$(RESULT_$(level))/final.def)
	column -t $(HANDOFF_TIMING)/against_signoff.tsv
