# ECO 5: CLOCK TRANSITIONS WITHIN THE CLOCK-PATH LIMIT
# The RTL, bench and netlist function are release 1.5's: ECO 5 swaps and sizes clock cells, adds
# a level of buffers under some roots and repairs hold, on release 1.5's routed top (ECO 4's),
# under ECO 2's functional constraints, which hold the skew budget. Equivalence takes ECO 4's
# synthesized netlist as the reference.
ECO5 := $(BUILD)/eco5
ECO5_TOP := $(ECO5)/greywacke
ECO5_SDC := $(ECO2_SDC)

# LAYOUT
# CLOCK_SLEW_TARGET is the transition, in ps at SS and FF on the layout tool's extraction with
# fill in place, that every clock-path pin is brought within: 4 ps under the constraints' limit
# of 50 ps, since the sign-off command's extraction reads clock pins up to 3.0 ps higher on
# release 1.5's top (run 119). CLOCK_SPLIT_LOADS is the most loads under one buffer of a new
# level.
CLOCK_SLEW_TARGET := 46
CLOCK_SPLIT_LOADS := 4

.PHONY: eco5-layout eco5-gds
eco5-layout: $(ECO5_TOP)/final.odb
eco5-gds: $(ECO5_TOP)/final.gds

$(ECO5_TOP)/eco.hash: $(ECO4_TOP)/final.odb $(greywacke_LAYOUT_LIBS) $(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)) FORCE
	$(call stamp,$@,$(ECO4_TOP)/final.odb $(ECO4_TOP)/eco_scan.log $(ECO2_CONSTRAINTS) $(CORNERS_COMMON) \
		flow/settings/greywacke.tcl flow/eco_clock_slew.tcl flow/timing_report.tcl flow/commit_decider.tcl $(PNR_NET_ROUTING) \
		$(REGFILE_LIB) $(greywacke_LAYOUT_LIBS) $(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)),$(PNR_VERSION) \
		$(CLOCK_SLEW_TARGET) $(CLOCK_SPLIT_LOADS) $(COMMIT_WINDOW) $(PNR_ECO_HOLD_OPTIONS))

$(ECO5_TOP)/final.odb: $(ECO5_TOP)/eco.hash
	LEVEL=greywacke RESULTS=$(ECO5_TOP) START=$(ECO4_TOP)/final.odb SDC=$(ECO5_SDC) \
	CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) CLOCK_SPLIT_LOADS=$(CLOCK_SPLIT_LOADS) COMMIT_WINDOW="$(COMMIT_WINDOW)" \
	HOLD_REPAIR_OPTIONS="$(PNR_ECO_HOLD_OPTIONS)" NET_ROUTING_SCRIPT=$(PNR_NET_ROUTING) \
	BLOCK_LIBS="$(greywacke_LAYOUT_LIBS)" BLOCK_LEFS="$(greywacke_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/eco_clock_slew.tcl > $(ECO5_TOP)/eco.log 2>&1 || { tail -20 $(ECO5_TOP)/eco.log; exit 1; }
	@cp $(ECO4_TOP)/eco_scan.log $(ECO5_TOP)/eco_scan.log
	@grep -h "^eco:" $(ECO5_TOP)/eco.log | cut -c1-160
	@cat $(ECO5_TOP)/eco_summary.txt

$(ECO5_TOP)/final.def: $(ECO5_TOP)/final.odb

$(ECO5_TOP)/gds.hash: $(ECO5_TOP)/final.odb $(greywacke_GDS_BLOCKS) FORCE
	$(call stamp,$@,$(ECO5_TOP)/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(greywacke_LAYOUT_LEFS) $(greywacke_GDS_BLOCKS),$(STREAM_VERSION) $(GDS_ALLOW_EMPTY))

$(ECO5_TOP)/final.gds: $(ECO5_TOP)/gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(STREAM_RUN) flow/gds.py -rd def_file=$(ECO5_TOP)/final.def -rd gds_file=$@ \
		-rd top=greywacke -rd lefs="$(KIT_LEFS) $(greywacke_LAYOUT_LEFS)" -rd cells="$(KIT_GDS)" \
		-rd blocks="$(greywacke_GDS_BLOCKS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(ECO5_TOP)/gds.log 2>&1 || { tail -20 $(ECO5_TOP)/gds.log; exit 1; }

# HAND-OFF OF THE ECO
# The ECO's top gets the same views as the released top, each read back, in build/eco5/handoff
# beside its own copy of the partition's views, with ECO 2's functional SDC.
.PHONY: eco5-handoff
eco5-handoff: eco5-gds deposit-abstract-routed
	$(MAKE) --no-print-directory $(ECO5)/handoff/logs/greywacke_checks.txt HANDOFF=$(ECO5)/handoff \
		FINAL_DIR_greywacke=$(ECO5_TOP) SDC_DIR_greywacke=constraints/eco2
	@sed "s/^/eco5 /" $(ECO5)/handoff/logs/greywacke_checks.txt | grep "PASS\|FAIL"

# SIGN-OFF OF THE ECO
# The ECO's configuration judges release 1.5's RTL and bench and the edited top. Its levels
# check reads the partition's run in build/signoff/deposit.
.PHONY: eco5-signoff eco5-own-checks
eco5-signoff: eco4-sources eco4-synth eco5-gds deposit-abstract-routed
	$(SIGNOFF) run signoff/greywacke-eco5.toml -j 4 $(ECO_RECORD) --out $(SIGNOFF_DIR)/greywacke-eco5

# The own checks on the ECO: clock transitions, the commit against the AXI reset, scan shift
# through every chain of the edited top, flat timing under the skew budget, clock layers,
# layout figures and the IR split. The RTL is release 1.5's, whose four-state start
# eco4-fourstate checks.
eco5-own-checks: eco4-fourstate eco5-clock-slew-check eco5-layout
	$(MAKE) eco4-commit-check COMMIT_TOP=$(ECO5_TOP)
	$(MAKE) greywacke-scan SCAN_DIR=$(ECO5)/checks/scan SCAN_NETLIST_greywacke=$(ECO5_TOP)/eco_place.v \
		SCAN_LOG_greywacke=$(ECO5_TOP)/eco_scan.log
	$(MAKE) flat-timing FLAT_DIR=$(ECO5)/checks/flat FLAT_TOP=$(ECO5_TOP) SDC_DIR_greywacke=constraints/eco2
	python3 scripts/clock_layers.py $(ECO5_TOP)/final.def --layers $(call clock_layers_of,greywacke)
	python3 scripts/layout_figures.py $(ECO5_TOP)/final.def --lef $(BUILD)/deposit/deposit.lef
	python3 scripts/ir_split.py $(SIGNOFF_DIR)/deposit/report.json $(SIGNOFF_DIR)/greywacke-eco5/report.json

# CLOCK TRANSITIONS
# On a routed top, every clock-path pin must be within CLOCK_SLEW_TARGET at SS and FF on the
# layout tool's extraction. CLOCK_SLEW_TOP names another routed top, such as release 1.5's
# (build/eco4/greywacke), on which the check fails.
.PHONY: eco5-clock-slew-check
CLOCK_SLEW_TOP ?= $(ECO5_TOP)
CLOCK_SLEW_DIR := $(ECO5)/checks/clock_slew
eco5-clock-slew-check: eco5-layout
	@rm -rf $(CLOCK_SLEW_DIR) && mkdir -p $(CLOCK_SLEW_DIR)
	@LEVEL=greywacke RESULTS=$(CLOCK_SLEW_DIR) START=$(CLOCK_SLEW_TOP)/final.odb SPEF=$(CLOCK_SLEW_TOP)/final.spef \
	SDC=$(ECO5_SDC) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) \
	BLOCK_LIBS="$(greywacke_LAYOUT_LIBS)" BLOCK_LEFS="$(greywacke_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/clock_slew_check.tcl > $(CLOCK_SLEW_DIR)/check.log 2>&1; \
	status=$$?; \
	grep -h "^CLOCK SLEW\|^  " $(CLOCK_SLEW_DIR)/check.log | head -30 || { tail -20 $(CLOCK_SLEW_DIR)/check.log; echo "CLOCK SLEW FAIL: no verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^CLOCK SLEW PASS" $(CLOCK_SLEW_DIR)/check.log

# PICTURE OF THE EDIT
# The north landing's gated tree (_11548_) on release 1.5's top and on ECO 5's, as flight lines
# from each driver to its loads, in runs/.
.PHONY: eco5-picture
eco5-picture: eco4-layout eco5-layout
	python3 scripts/clock_tree_picture.py _11548_ --def $(ECO4_TOP)/final.def $(ECO5_TOP)/final.def \
		--title "release 1.5 (ECO 4's top)" "release 1.6 (ECO 5's top)" --svg $(ECO5)/tree_11548.svg
	convert $(ECO5)/tree_11548.svg runs/eco5_tree_11548.png
