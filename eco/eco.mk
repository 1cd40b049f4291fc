# ECO 1: SLVERR FOR UNLISTED ADDRESSES
# The released RTL, bench and cases stay as they are. Their patched copy lives under
# build/eco/src, and the top's ECO stage edits release 1.1's routed database.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/slverr_rtl.patch eco/slverr_bench.patch
ECO_CASES := $(wildcard eco/cases/*)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(greywacke_RTL))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/applied
eco-synth: $(ECO)/synth/synth.v

# PATCHED SOURCES
$(ECO)/sources.hash: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*/*.sv)) tb/greywacke_tb.sv $(sort $(wildcard tests/cases/*.hex)) \
		$(ECO_PATCHES) $(ECO_CASES))

$(ECO_SRC)/applied: $(ECO)/sources.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
	@$(if $(ECO_CASES),cp $(ECO_CASES) $(ECO_SRC)/tests/cases/)
	@touch $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the released top, so that its netlist is the reference for
# the cells that the ECO stage inserts and for the equivalence of the edited database.
$(ECO)/synth/synth.hash: $(ECO_SRC)/applied $(REGFILE_LIB) $(greywacke_BLOCK_LIBS) $(greywacke_BLOCK_LEFS) FORCE
	$(call stamp,$@,$(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings/kit.tcl $(REGFILE_LIB) \
		$(greywacke_BLOCK_LIBS) $(greywacke_BLOCK_LEFS),$(SYNTH_VERSION) $(THREADS) $(greywacke_RTL))

$(ECO)/synth/synth.v: $(ECO)/synth/synth.hash
	DESIGN=greywacke RESULTS=$(ECO)/synth THREADS=$(THREADS) RTL_FILES="$(ECO_RTL)" SDC_FILE=$(greywacke_SDC) \
	BLOCK_LIBS="$(greywacke_BLOCK_LIBS)" BLOCK_LEFS="$(greywacke_BLOCK_LEFS)" \
	$(SYNTH_RUN) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO)/synth/synth.log

# LAYOUT
# The ECO stage on release 1.1's final database: new cells by query, placed in room made in
# the fill with every start cell locked, the touched nets routed again, then fill.
ECO_TOP := $(ECO)/greywacke
.PHONY: eco-layout eco-gds
eco-layout: $(ECO_TOP)/final.odb
eco-gds: $(ECO_TOP)/final.gds

$(ECO_TOP)/eco.hash: $(BUILD)/greywacke/final.odb $(BUILD)/greywacke/place.odb $(greywacke_LAYOUT_LIBS) $(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)) FORCE
	$(call stamp,$@,$(BUILD)/greywacke/final.odb $(BUILD)/greywacke/place.log $(CONSTRAINTS) $(CORNERS_COMMON) flow/settings/greywacke.tcl \
		flow/eco_slverr.tcl $(REGFILE_LIB) $(greywacke_LAYOUT_LIBS) $(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)),$(PNR_VERSION))

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.hash
	LEVEL=greywacke RESULTS=$(ECO_TOP) START=$(BUILD)/greywacke/final.odb SCAN_LOG=$(BUILD)/greywacke/place.log \
	SDC=$(greywacke_SDC) \
	BLOCK_LIBS="$(greywacke_LAYOUT_LIBS)" BLOCK_LEFS="$(greywacke_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/eco_slverr.tcl > $(ECO_TOP)/eco.log 2>&1 || { tail -20 $(ECO_TOP)/eco.log; exit 1; }
	@grep -h "^eco:" $(ECO_TOP)/eco.log | cut -c1-160
	@cat $(ECO_TOP)/eco_summary.txt

$(ECO_TOP)/final.def: $(ECO_TOP)/final.odb

$(ECO_TOP)/gds.hash: $(ECO_TOP)/final.odb $(greywacke_GDS_BLOCKS) FORCE
	$(call stamp,$@,$(ECO_TOP)/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(greywacke_LAYOUT_LEFS) $(greywacke_GDS_BLOCKS),$(STREAM_VERSION) $(GDS_ALLOW_EMPTY))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(STREAM_RUN) flow/gds.py -rd def_file=$(ECO_TOP)/final.def -rd gds_file=$@ \
		-rd top=greywacke -rd lefs="$(KIT_LEFS) $(greywacke_LAYOUT_LEFS)" -rd cells="$(KIT_GDS)" \
		-rd blocks="$(greywacke_GDS_BLOCKS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

# TIMING OF THE AXI4-LITE SIDE
# Release 1.1's top and the ECO's, each flat with the partitions' netlists and parasitics, in
# func at SS and FF: the response ports and the register block's paths, before and after.
.PHONY: eco-axi-timing
eco-axi-timing: eco-layout $(BUILD)/greywacke/final.odb $(BUILD)/deposit/final.odb
	@mkdir -p $(ECO_CHECKS)/axi
	@for top in release:$(BUILD)/greywacke eco:$(ECO_TOP); do \
		for corner in SS FF; do \
			label=$${top%%:*}; dir=$${top#*:}; \
			LABEL=$$label MODE=func CORNER=$$corner THREADS=$(SESSION_THREADS) \
			REPORT=$(ECO_CHECKS)/axi/$${label}_$$corner.txt SDC=constraints/greywacke_func.sdc \
			TOP_NETLIST=$$dir/final.v TOP_SPEF=$$dir/final.spef \
			BLOCK_NETLIST=$(BUILD)/deposit/final.v BLOCK_SPEF=$(BUILD)/deposit/final.spef \
			$(PNR_RUN) flow/axi_timing.tcl > $(ECO_CHECKS)/axi/$${label}_$$corner.log 2>&1 \
				|| { tail -20 $(ECO_CHECKS)/axi/$${label}_$$corner.log; echo "AXI TIMING FAIL: $$label $$corner did not run"; exit 1; }; \
			cat $(ECO_CHECKS)/axi/$${label}_$$corner.txt; \
		done; \
	done

# HAND-OFF OF THE ECO
# The ECO's top gets the same views as the released top, each read back, in build/eco/handoff
# beside its own copy of the partition's views.
.PHONY: eco-handoff
eco-handoff: eco-gds deposit-abstract-routed
	$(MAKE) --no-print-directory $(ECO)/handoff/logs/greywacke_checks.txt HANDOFF=$(ECO)/handoff FINAL_DIR_greywacke=$(ECO_TOP)
	@sed "s/^/eco /" $(ECO)/handoff/logs/greywacke_checks.txt | grep "PASS\|FAIL"

# End-of-life timing and the clock report on release 1.2's views: the ECO's top with the
# partition's views, each as make eol-timing and make clock-report time release 1.1's.
.PHONY: eco-eol-timing eco-clock-report
eco-eol-timing: eco-handoff
	$(MAKE) --no-print-directory eol-timing HANDOFF=$(ECO)/handoff FINAL_DIR_greywacke=$(ECO_TOP) EOL_DIR=$(ECO)/eol

eco-clock-report: eco-handoff
	$(MAKE) --no-print-directory clock-report HANDOFF=$(ECO)/handoff FINAL_DIR_greywacke=$(ECO_TOP) \
		CLOCK_DIR=$(ECO_CHECKS)/clock

# SIGN-OFF OF THE ECO
# The ECO's configuration judges the patched RTL and bench and the edited top. Its levels
# check reads the partition's run in build/signoff/deposit.
.PHONY: eco-signoff eco-own-checks
eco-signoff: eco-sources eco-synth eco-gds deposit-abstract-routed
	$(SIGNOFF) run signoff/greywacke-eco1.toml -j 4 --out $(SIGNOFF_DIR)/greywacke-eco1

# The own checks on the ECO: the four-state start of the patched RTL, scan shift through every
# chain of the edited top (its netlist before fill), flat timing, clock layers and the IR split.
ECO_CHECKS := $(ECO)/checks
.PHONY: eco-fourstate
eco-fourstate: eco-sources
	$(MAKE) fourstate FOURSTATE_DIR=$(ECO_CHECKS)/fourstate \
		FOURSTATE_RTL="$(addprefix $(ECO_SRC)/,$(filter-out %_model.sv,$(sort $(wildcard rtl/common/*.sv rtl/deposit/*.sv rtl/top/*.sv))))"

eco-own-checks: eco-fourstate eco-layout
	$(MAKE) greywacke-scan SCAN_DIR=$(ECO_CHECKS)/scan SCAN_NETLIST_greywacke=$(ECO_TOP)/eco_place.v \
		SCAN_LOG_greywacke=$(ECO_TOP)/eco_scan.log
	$(MAKE) flat-timing FLAT_DIR=$(ECO_CHECKS)/flat FLAT_TOP=$(ECO_TOP)
	python3 scripts/clock_layers.py $(ECO_TOP)/final.def --layers $(call clock_layers_of,greywacke)
	python3 scripts/layout_figures.py $(ECO_TOP)/final.def --lef $(BUILD)/deposit/deposit.lef
	python3 scripts/ir_split.py $(SIGNOFF_DIR)/deposit/report.json $(SIGNOFF_DIR)/greywacke-eco1/report.json
