# ECO 4: ONE REGISTER DECIDES EACH COMMIT
# Release 1.4's RTL, bench and scripts stay as they are. ECO 4's patches go on top of ECO 3's
# in a copy under build/eco4/src, and its stage edits release 1.4's routed top under ECO 2's
# functional constraints, which hold the skew budget.
ECO4 := $(BUILD)/eco4
ECO4_SRC := $(ECO4)/src
ECO4_PATCHES := $(ECO3_PATCHES) eco/commit_decider_rtl.patch eco/commit_decider_bench.patch
ECO4_RTL = $(addprefix $(ECO4_SRC)/,$(greywacke_RTL))
ECO4_SDC := $(ECO2_SDC)

.PHONY: eco4-sources eco4-synth
eco4-sources: $(ECO4_SRC)/applied
eco4-synth: $(ECO4)/synth/synth.v

# PATCHED SOURCES
$(ECO4)/sources.hash: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*/*.sv)) tb/greywacke_tb.sv $(sort $(wildcard tests/cases/*.hex)) \
		$(ECO4_PATCHES))

$(ECO4_SRC)/applied: $(ECO4)/sources.hash
	@rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)/tests
	@cp -r rtl tb $(ECO4_SRC)/
	@cp -r tests/cases $(ECO4_SRC)/tests/
	@for patch in $(ECO4_PATCHES); do \
		patch -s -p1 -d $(ECO4_SRC) --no-backup-if-mismatch < $$patch || { echo "ECO4 FAIL: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco4: $(words $(ECO4_PATCHES)) patches applied in $(ECO4_SRC)"

# SYNTHESIS OF THE PATCHED RTL
# The released script, settings and constraints, for the reference netlist of the ECO's
# equivalence.
$(ECO4)/synth/synth.hash: $(ECO4_SRC)/applied $(REGFILE_LIB) $(greywacke_BLOCK_LIBS) $(greywacke_BLOCK_LEFS) FORCE
	$(call stamp,$@,$(ECO4_RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings/kit.tcl $(REGFILE_LIB) \
		$(greywacke_BLOCK_LIBS) $(greywacke_BLOCK_LEFS),$(SYNTH_VERSION) $(THREADS) $(greywacke_RTL))

$(ECO4)/synth/synth.v: $(ECO4)/synth/synth.hash
	DESIGN=greywacke RESULTS=$(ECO4)/synth THREADS=$(THREADS) RTL_FILES="$(ECO4_RTL)" SDC_FILE=$(greywacke_SDC) \
	BLOCK_LIBS="$(greywacke_BLOCK_LIBS)" BLOCK_LEFS="$(greywacke_BLOCK_LEFS)" \
	$(SYNTH_RUN) > $(ECO4)/synth/synth.log 2>&1 || { tail -20 $(ECO4)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO4)/synth/synth.log

# LAYOUT
# The ECO stage on release 1.4's final database (ECO 3's). The stage adds the deciding flop to
# a scan chain and writes the scan lines from ECO 3's. COMMIT_WINDOW is the window, in ps after
# the axi_clk edge at the pin, outside which a fall of axi_rst_n leaves the commit and
# s_axi_bvalid in step, as the interface states it. The stage and the commit check fail when
# the routed top's window passes it.
ECO4_TOP := $(ECO4)/greywacke
.PHONY: eco4-layout eco4-gds
eco4-layout: $(ECO4_TOP)/final.odb
eco4-gds: $(ECO4_TOP)/final.gds

COMMIT_WINDOW := 60 400

$(ECO4_TOP)/eco.hash: $(ECO3_TOP)/final.odb $(greywacke_LAYOUT_LIBS) $(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)) FORCE
	$(call stamp,$@,$(ECO3_TOP)/final.odb $(ECO3_TOP)/eco_scan.log $(ECO2_CONSTRAINTS) $(CORNERS_COMMON) \
		flow/settings/greywacke.tcl flow/eco_commit_decider.tcl flow/commit_decider.tcl $(REGFILE_LIB) $(greywacke_LAYOUT_LIBS) \
		$(subst _ss.lib,_ff.lib,$(greywacke_LAYOUT_LIBS)),$(PNR_VERSION) $(COMMIT_WINDOW))

$(ECO4_TOP)/final.odb: $(ECO4_TOP)/eco.hash
	LEVEL=greywacke RESULTS=$(ECO4_TOP) START=$(ECO3_TOP)/final.odb SDC=$(ECO4_SDC) \
	SCAN_LOG=$(ECO3_TOP)/eco_scan.log COMMIT_WINDOW="$(COMMIT_WINDOW)" \
	BLOCK_LIBS="$(greywacke_LAYOUT_LIBS)" BLOCK_LEFS="$(greywacke_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/eco_commit_decider.tcl > $(ECO4_TOP)/eco.log 2>&1 || { tail -20 $(ECO4_TOP)/eco.log; exit 1; }
	@grep -h "^eco:" $(ECO4_TOP)/eco.log | cut -c1-160
	@cat $(ECO4_TOP)/eco_summary.txt

$(ECO4_TOP)/final.def: $(ECO4_TOP)/final.odb

$(ECO4_TOP)/gds.hash: $(ECO4_TOP)/final.odb $(greywacke_GDS_BLOCKS) FORCE
	$(call stamp,$@,$(ECO4_TOP)/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(greywacke_LAYOUT_LEFS) $(greywacke_GDS_BLOCKS),$(STREAM_VERSION) $(GDS_ALLOW_EMPTY))

$(ECO4_TOP)/final.gds: $(ECO4_TOP)/gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(STREAM_RUN) flow/gds.py -rd def_file=$(ECO4_TOP)/final.def -rd gds_file=$@ \
		-rd top=greywacke -rd lefs="$(KIT_LEFS) $(greywacke_LAYOUT_LEFS)" -rd cells="$(KIT_GDS)" \
		-rd blocks="$(greywacke_GDS_BLOCKS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(ECO4_TOP)/gds.log 2>&1 || { tail -20 $(ECO4_TOP)/gds.log; exit 1; }

# HAND-OFF OF THE ECO
# The ECO's top gets the same views as the released top, each read back, in build/eco4/handoff
# beside its own copy of the partition's views. Its functional SDC is written from
# constraints/eco2, so it holds the skew budget.
.PHONY: eco4-handoff
eco4-handoff: eco4-gds deposit-abstract-routed
	$(MAKE) --no-print-directory $(ECO4)/handoff/logs/greywacke_checks.txt HANDOFF=$(ECO4)/handoff \
		FINAL_DIR_greywacke=$(ECO4_TOP) SDC_DIR_greywacke=constraints/eco2
	@sed "s/^/eco4 /" $(ECO4)/handoff/logs/greywacke_checks.txt | grep "PASS\|FAIL"

# SIGN-OFF OF THE ECO
# The ECO's configuration judges the patched RTL and bench and the edited top. Its levels
# check reads the partition's run in build/signoff/deposit.
.PHONY: eco4-signoff eco4-own-checks eco4-fourstate
eco4-signoff: eco4-sources eco4-synth eco4-gds deposit-abstract-routed
	$(SIGNOFF) run signoff/greywacke-eco4.toml -j 4 $(ECO_RECORD) --out $(SIGNOFF_DIR)/greywacke-eco4

# The own checks on the ECO: the four-state start of the patched RTL, the commit against the
# AXI reset, scan shift through every chain of the edited top, flat timing under the skew
# budget, clock layers, layout figures and the IR split.
eco4-fourstate: eco4-sources
	$(MAKE) fourstate FOURSTATE_DIR=$(ECO4)/checks/fourstate \
		FOURSTATE_RTL="$(addprefix $(ECO4_SRC)/,$(filter-out %_model.sv,$(sort $(wildcard rtl/common/*.sv rtl/deposit/*.sv rtl/top/*.sv))))"

eco4-own-checks: eco4-fourstate eco4-commit-check eco4-layout
	$(MAKE) greywacke-scan SCAN_DIR=$(ECO4)/checks/scan SCAN_NETLIST_greywacke=$(ECO4_TOP)/eco_place.v \
		SCAN_LOG_greywacke=$(ECO4_TOP)/eco_scan.log
	$(MAKE) flat-timing FLAT_DIR=$(ECO4)/checks/flat FLAT_TOP=$(ECO4_TOP) SDC_DIR_greywacke=constraints/eco2
	python3 scripts/clock_layers.py $(ECO4_TOP)/final.def --layers $(call clock_layers_of,greywacke)
	python3 scripts/layout_figures.py $(ECO4_TOP)/final.def --lef $(BUILD)/deposit/deposit.lef
	python3 scripts/ir_split.py $(SIGNOFF_DIR)/deposit/report.json $(SIGNOFF_DIR)/greywacke-eco4/report.json

# COMMIT AGAINST THE AXI RESET
# On a routed top, the assertion of axi_rst_n may reach one register of the commit alone, the
# decider, and outside COMMIT_WINDOW the commit must follow s_axi_bvalid. COMMIT_TOP names
# another routed top, such as release 1.4's (build/eco3/greywacke), on which the check fails.
.PHONY: eco4-commit-check
COMMIT_TOP ?= $(ECO4_TOP)
COMMIT_DIR := $(ECO4)/checks/commit
eco4-commit-check: eco4-layout
	@rm -rf $(COMMIT_DIR) && mkdir -p $(COMMIT_DIR)
	@LEVEL=greywacke RESULTS=$(COMMIT_DIR) START=$(COMMIT_TOP)/final.odb SPEF=$(COMMIT_TOP)/final.spef SDC=$(ECO4_SDC) \
	COMMIT_WINDOW="$(COMMIT_WINDOW)" BLOCK_LIBS="$(greywacke_LAYOUT_LIBS)" BLOCK_LEFS="$(greywacke_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/commit_decider_check.tcl > $(COMMIT_DIR)/check.log 2>&1; \
	status=$$?; \
	grep -h "^COMMIT\|^SS:\|^FF:\|^commit registers" $(COMMIT_DIR)/check.log || { tail -20 $(COMMIT_DIR)/check.log; echo "COMMIT FAIL: no verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^COMMIT PASS" $(COMMIT_DIR)/check.log
