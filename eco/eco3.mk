# ECO 3: NO COMMIT FROM A WRITE WHOSE RESPONSE THE AXI RESET DROPS
# Release 1.3's RTL, bench and scripts stay as they are. ECO 3's patches go on top of ECO 2's
# in a copy under build/eco3/src, and its stage edits release 1.3's routed top under ECO 2's
# functional constraints, which hold the skew budget.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/commit_reset_rtl.patch eco/commit_reset_bench.patch
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(greywacke_RTL))
ECO3_SDC := $(ECO2_SDC)

.PHONY: eco3-sources eco3-synth
eco3-sources: $(ECO3_SRC)/applied
eco3-synth: $(ECO3)/synth/synth.v

# PATCHED SOURCES
$(ECO3)/sources.hash: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*/*.sv)) tb/greywacke_tb.sv $(sort $(wildcard tests/cases/*.hex)) \
		$(ECO3_PATCHES))

$(ECO3_SRC)/applied: $(ECO3)/sources.hash
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests
	@cp -r rtl tb $(ECO3_SRC)/
	@cp -r tests/cases $(ECO3_SRC)/tests/
	@for patch in $(ECO3_PATCHES); do \
		patch -s -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch || { echo "ECO3 FAIL: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco3: $(words $(ECO3_PATCHES)) patches applied in $(ECO3_SRC)"

# SYNTHESIS OF THE PATCHED RTL
# The released script, settings and constraints, for the reference netlist of the ECO's
# equivalence.
$(ECO3)/synth/synth.hash: $(ECO3_SRC)/applied $(REGFILE_LIB) $(greywacke_BLOCK_LIBS) $(greywacke_BLOCK_LEFS) FORCE
	$(call stamp,$@,$(ECO3_RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings/kit.tcl $(REGFILE_LIB) \
		$(greywacke_BLOCK_LIBS) $(greywacke_BLOCK_LEFS),$(SYNTH_VERSION) $(THREADS) $(greywacke_RTL))

$(ECO3)/synth/synth.v: $(ECO3)/synth/synth.hash
	DESIGN=greywacke RESULTS=$(ECO3)/synth THREADS=$(THREADS) RTL_FILES="$(ECO3_RTL)" SDC_FILE=$(greywacke_SDC) \
	BLOCK_LIBS="$(greywacke_BLOCK_LIBS)" BLOCK_LEFS="$(greywacke_BLOCK_LEFS)" \
	$(SYNTH_RUN) > $(ECO3)/synth/synth.log 2>&1 || { tail -20 $(ECO3)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO3)/synth/synth.log

# LAYOUT
# The ECO stage on release 1.3's final database (ECO 2's). The scan lines are ECO 1's, since
# neither ECO 2 nor ECO 3 adds a flop.
ECO3_TOP := $(ECO3)/greywacke
.PHONY: eco3-layout eco3-gds
eco3-layout: $(ECO3_TOP)/final.odb
eco3-gds: $(ECO3_TOP)/final.gds

$(ECO3_TOP)/eco.hash: $(ECO2_TOP)/final.odb $(greywacke_LAYOUT_LIBS) $(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)) FORCE
	$(call stamp,$@,$(ECO2_TOP)/final.odb $(ECO2_TOP)/eco_scan.log $(ECO2_CONSTRAINTS) $(CORNERS_COMMON) \
		flow/settings/greywacke.tcl flow/eco_commit_reset.tcl $(REGFILE_LIB) $(greywacke_LAYOUT_LIBS) \
		$(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)),$(PNR_VERSION))

$(ECO3_TOP)/final.odb: $(ECO3_TOP)/eco.hash
	LEVEL=greywacke RESULTS=$(ECO3_TOP) START=$(ECO2_TOP)/final.odb SDC=$(ECO3_SDC) \
	BLOCK_LIBS="$(greywacke_LAYOUT_LIBS)" BLOCK_LEFS="$(greywacke_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/eco_commit_reset.tcl > $(ECO3_TOP)/eco.log 2>&1 || { tail -20 $(ECO3_TOP)/eco.log; exit 1; }
	@cp $(ECO2_TOP)/eco_scan.log $(ECO3_TOP)/eco_scan.log
	@grep -h "^eco:" $(ECO3_TOP)/eco.log | cut -c1-160
	@cat $(ECO3_TOP)/eco_summary.txt

$(ECO3_TOP)/final.def: $(ECO3_TOP)/final.odb

$(ECO3_TOP)/gds.hash: $(ECO3_TOP)/final.odb $(greywacke_GDS_BLOCKS) FORCE
	$(call stamp,$@,$(ECO3_TOP)/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(greywacke_LAYOUT_LEFS) $(greywacke_GDS_BLOCKS),$(STREAM_VERSION) $(GDS_ALLOW_EMPTY))

$(ECO3_TOP)/final.gds: $(ECO3_TOP)/gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(STREAM_RUN) flow/gds.py -rd def_file=$(ECO3_TOP)/final.def -rd gds_file=$@ \
		-rd top=greywacke -rd lefs="$(KIT_LEFS) $(greywacke_LAYOUT_LEFS)" -rd cells="$(KIT_GDS)" \
		-rd blocks="$(greywacke_GDS_BLOCKS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(ECO3_TOP)/gds.log 2>&1 || { tail -20 $(ECO3_TOP)/gds.log; exit 1; }

# HAND-OFF OF THE ECO
# The ECO's top gets the same views as the released top, each read back, in build/eco3/handoff
# beside its own copy of the partition's views. Its functional SDC is written from
# constraints/eco2, so it holds the skew budget.
.PHONY: eco3-handoff
eco3-handoff: eco3-gds deposit-abstract-routed
	$(MAKE) --no-print-directory $(ECO3)/handoff/logs/greywacke_checks.txt HANDOFF=$(ECO3)/handoff \
		FINAL_DIR_greywacke=$(ECO3_TOP) SDC_DIR_greywacke=constraints/eco2
	@sed "s/^/eco3 /" $(ECO3)/handoff/logs/greywacke_checks.txt | grep "PASS\|FAIL"

# SIGN-OFF OF THE ECO
# The ECO's configuration judges the patched RTL and bench and the edited top. Its levels
# check reads the partition's run in build/signoff/deposit.
.PHONY: eco3-signoff eco3-own-checks eco3-fourstate
eco3-signoff: eco3-sources eco3-synth eco3-gds deposit-abstract-routed
	$(SIGNOFF) run signoff/greywacke-eco3.toml -j 4 $(ECO_RECORD) --out $(SIGNOFF_DIR)/greywacke-eco3

# The own checks on the ECO: the four-state start of the patched RTL, scan shift through every
# chain of the edited top, flat timing under the skew budget, clock layers, layout figures
# and the IR split.
eco3-fourstate: eco3-sources
	$(MAKE) fourstate FOURSTATE_DIR=$(ECO3)/checks/fourstate \
		FOURSTATE_RTL="$(addprefix $(ECO3_SRC)/,$(filter-out %_model.sv,$(sort $(wildcard rtl/common/*.sv rtl/deposit/*.sv rtl/top/*.sv))))"

eco3-own-checks: eco3-fourstate eco3-layout
	$(MAKE) greywacke-scan SCAN_DIR=$(ECO3)/checks/scan SCAN_NETLIST_greywacke=$(ECO3_TOP)/eco_place.v \
		SCAN_LOG_greywacke=$(ECO3_TOP)/eco_scan.log
	$(MAKE) flat-timing FLAT_DIR=$(ECO3)/checks/flat FLAT_TOP=$(ECO3_TOP) SDC_DIR_greywacke=constraints/eco2
	python3 scripts/clock_layers.py $(ECO3_TOP)/final.def --layers $(call clock_layers_of,greywacke)
	python3 scripts/layout_figures.py $(ECO3_TOP)/final.def --lef $(BUILD)/deposit/deposit.lef
	python3 scripts/ir_split.py $(SIGNOFF_DIR)/deposit/report.json $(SIGNOFF_DIR)/greywacke-eco3/report.json
