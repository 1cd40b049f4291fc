# ECO 2: FRAME_DONE THROUGH A CORE RESET, AND THE CLOCK PIN SKEW BUDGET
# Release 1.2's RTL, bench and scripts stay as they are. ECO 2's patches go on top of ECO 1's
# in a copy under build/eco2/src, its stage edits release 1.2's routed top, and its functional
# constraints (constraints/eco2) carry the skew budget between the clk and axi_clk pins.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/frame_done_rtl.patch eco/frame_done_bench.patch
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(greywacke_RTL))
ECO2_SDC := constraints/eco2/greywacke_func.sdc
ECO2_CONSTRAINTS := $(CONSTRAINTS) $(sort $(wildcard constraints/eco2/*.sdc))

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2_SRC)/applied
eco2-synth: $(ECO2)/synth/synth.v

# PATCHED SOURCES
$(ECO2)/sources.hash: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*/*.sv)) tb/greywacke_tb.sv $(sort $(wildcard tests/cases/*.hex)) \
		$(ECO2_PATCHES))

$(ECO2_SRC)/applied: $(ECO2)/sources.hash
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb $(ECO2_SRC)/
	@cp -r tests/cases $(ECO2_SRC)/tests/
	@for patch in $(ECO2_PATCHES); do \
		patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || { echo "ECO2 FAIL: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

# SYNTHESIS OF THE PATCHED RTL
# The released script, settings and constraints, for the reference netlist of the ECO's
# equivalence. Synthesis reads one SDC file, which the ECO's constraints source, and the skew
# budget changes no path inside a domain.
$(ECO2)/synth/synth.hash: $(ECO2_SRC)/applied $(REGFILE_LIB) $(greywacke_BLOCK_LIBS) $(greywacke_BLOCK_LEFS) FORCE
	$(call stamp,$@,$(ECO2_RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings/kit.tcl $(REGFILE_LIB) \
		$(greywacke_BLOCK_LIBS) $(greywacke_BLOCK_LEFS),$(SYNTH_VERSION) $(THREADS) $(greywacke_RTL))

$(ECO2)/synth/synth.v: $(ECO2)/synth/synth.hash
	DESIGN=greywacke RESULTS=$(ECO2)/synth THREADS=$(THREADS) RTL_FILES="$(ECO2_RTL)" SDC_FILE=$(greywacke_SDC) \
	BLOCK_LIBS="$(greywacke_BLOCK_LIBS)" BLOCK_LEFS="$(greywacke_BLOCK_LEFS)" \
	$(SYNTH_RUN) > $(ECO2)/synth/synth.log 2>&1 || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO2)/synth/synth.log

# LAYOUT
# The ECO stage on release 1.2's final database (ECO 1's), under the constraints with the skew
# budget. The scan lines are ECO 1's, since ECO 2 adds no flop.
ECO2_TOP := $(ECO2)/greywacke
.PHONY: eco2-layout eco2-gds
eco2-layout: $(ECO2_TOP)/final.odb
eco2-gds: $(ECO2_TOP)/final.gds

$(ECO2_TOP)/eco.hash: $(ECO_TOP)/final.odb $(greywacke_LAYOUT_LIBS) $(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)) FORCE
	$(call stamp,$@,$(ECO_TOP)/final.odb $(ECO_TOP)/eco_scan.log $(ECO2_CONSTRAINTS) $(CORNERS_COMMON) \
		flow/settings/greywacke.tcl flow/eco_frame_done.tcl $(REGFILE_LIB) $(greywacke_LAYOUT_LIBS) \
		$(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)),$(PNR_VERSION))

$(ECO2_TOP)/final.odb: $(ECO2_TOP)/eco.hash
	LEVEL=greywacke RESULTS=$(ECO2_TOP) START=$(ECO_TOP)/final.odb SDC=$(ECO2_SDC) \
	BLOCK_LIBS="$(greywacke_LAYOUT_LIBS)" BLOCK_LEFS="$(greywacke_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/eco_frame_done.tcl > $(ECO2_TOP)/eco.log 2>&1 || { tail -20 $(ECO2_TOP)/eco.log; exit 1; }
	@cp $(ECO_TOP)/eco_scan.log $(ECO2_TOP)/eco_scan.log
	@grep -h "^eco:" $(ECO2_TOP)/eco.log | cut -c1-160
	@cat $(ECO2_TOP)/eco_summary.txt

$(ECO2_TOP)/final.def: $(ECO2_TOP)/final.odb

$(ECO2_TOP)/gds.hash: $(ECO2_TOP)/final.odb $(greywacke_GDS_BLOCKS) FORCE
	$(call stamp,$@,$(ECO2_TOP)/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(greywacke_LAYOUT_LEFS) $(greywacke_GDS_BLOCKS),$(STREAM_VERSION) $(GDS_ALLOW_EMPTY))

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(STREAM_RUN) flow/gds.py -rd def_file=$(ECO2_TOP)/final.def -rd gds_file=$@ \
		-rd top=greywacke -rd lefs="$(KIT_LEFS) $(greywacke_LAYOUT_LEFS)" -rd cells="$(KIT_GDS)" \
		-rd blocks="$(greywacke_GDS_BLOCKS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(ECO2_TOP)/gds.log 2>&1 || { tail -20 $(ECO2_TOP)/gds.log; exit 1; }

# CROSSINGS UNDER THE SKEW BUDGET
# Release 1.2's top and ECO 2's, each flat with the partitions' netlists and parasitics, in func
# at SS and FF: the paths between the two clock domains and the AXI4-Lite ports, without the
# budget and with it.
ECO2_CHECKS := $(ECO2)/checks
.PHONY: eco2-crossings
eco2-crossings: eco2-layout $(BUILD)/deposit/final.odb
	@mkdir -p $(ECO2_CHECKS)/crossings
	@for run in release-no-budget:$(ECO_TOP):constraints/greywacke_func.sdc \
			release-budget:$(ECO_TOP):$(ECO2_SDC) eco2-budget:$(ECO2_TOP):$(ECO2_SDC); do \
		label=$${run%%:*}; rest=$${run#*:}; dir=$${rest%%:*}; sdc=$${rest#*:}; \
		for corner in SS FF; do \
			LABEL=$$label MODE=func CORNER=$$corner THREADS=$(SESSION_THREADS) \
			REPORT=$(ECO2_CHECKS)/crossings/$${label}_$$corner.txt SDC=$$sdc \
			TOP_NETLIST=$$dir/final.v TOP_SPEF=$$dir/final.spef \
			BLOCK_NETLIST=$(BUILD)/deposit/final.v BLOCK_SPEF=$(BUILD)/deposit/final.spef \
			$(PNR_RUN) flow/axi_timing.tcl > $(ECO2_CHECKS)/crossings/$${label}_$$corner.log 2>&1 \
				|| { tail -20 $(ECO2_CHECKS)/crossings/$${label}_$$corner.log; echo "CROSSINGS FAIL: $$label $$corner did not run"; exit 1; }; \
			cat $(ECO2_CHECKS)/crossings/$${label}_$$corner.txt; \
		done; \
	done

# HAND-OFF OF THE ECO
# The ECO's top gets the same views as the released top, each read back, in build/eco2/handoff
# beside its own copy of the partition's views. Its functional SDC is written from
# constraints/eco2, so it holds the skew budget.
.PHONY: eco2-handoff
eco2-handoff: eco2-gds deposit-abstract-routed
	$(MAKE) --no-print-directory $(ECO2)/handoff/logs/greywacke_checks.txt HANDOFF=$(ECO2)/handoff \
		FINAL_DIR_greywacke=$(ECO2_TOP) SDC_DIR_greywacke=constraints/eco2
	@sed "s/^/eco2 /" $(ECO2)/handoff/logs/greywacke_checks.txt | grep "PASS\|FAIL"

# SIGN-OFF OF THE ECO
# The ECO's configuration judges the patched RTL and bench and the edited top. Its levels
# check reads the partition's run in build/signoff/deposit.
.PHONY: eco2-signoff eco2-own-checks eco2-fourstate
eco2-signoff: eco2-sources eco2-synth eco2-gds deposit-abstract-routed
	$(SIGNOFF) run signoff/greywacke-eco2.toml -j 4 $(ECO_RECORD) --out $(SIGNOFF_DIR)/greywacke-eco2

# The own checks on the ECO: the four-state start of the patched RTL, scan shift through every
# chain of the edited top, flat timing under the budget, clock layers and the IR split.
eco2-fourstate: eco2-sources
	$(MAKE) fourstate FOURSTATE_DIR=$(ECO2_CHECKS)/fourstate \
		FOURSTATE_RTL="$(addprefix $(ECO2_SRC)/,$(filter-out %_model.sv,$(sort $(wildcard rtl/common/*.sv rtl/deposit/*.sv rtl/top/*.sv))))"

eco2-own-checks: eco2-fourstate eco2-layout
	$(MAKE) greywacke-scan SCAN_DIR=$(ECO2_CHECKS)/scan SCAN_NETLIST_greywacke=$(ECO2_TOP)/eco_place.v \
		SCAN_LOG_greywacke=$(ECO2_TOP)/eco_scan.log
	$(MAKE) flat-timing FLAT_DIR=$(ECO2_CHECKS)/flat FLAT_TOP=$(ECO2_TOP) SDC_DIR_greywacke=constraints/eco2
	python3 scripts/clock_layers.py $(ECO2_TOP)/final.def --layers $(call clock_layers_of,greywacke)
	python3 scripts/layout_figures.py $(ECO2_TOP)/final.def --lef $(BUILD)/deposit/deposit.lef
	python3 scripts/ir_split.py $(SIGNOFF_DIR)/deposit/report.json $(SIGNOFF_DIR)/greywacke-eco2/report.json
