include tools/tools.mk

LEVELS := deposit greywacke
BUILD := build
KIT := $(BUILD)/kit
THREADS := 8

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export KIT_BUILD := $(KIT)

# The constraints read the sign-off command's port budget helpers from here.
export SDC_READ_DIR := /opt/signoff

# SOURCES AND CONSTRAINTS
# Simulation models of the kit's macros stay out, so that synthesis takes their Liberty cells.
SIM_MODELS = $(wildcard rtl/common/*_model.sv)
deposit_RTL = $(filter-out $(SIM_MODELS),$(sort $(wildcard rtl/common/*.sv rtl/deposit/*.sv)))
deposit_SDC ?= constraints/deposit_func.sdc
deposit_VIEW_SDC := constraints/deposit_views.sdc
deposit_BLOCK_LEFS :=
deposit_BLOCK_LIBS :=

# The top reads the partition as a hardened block, by its abstract and slow-corner view,
# whose Liberty cell stands in for the partition's RTL.
greywacke_RTL = $(filter-out $(SIM_MODELS),$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
greywacke_SDC ?= constraints/greywacke_func.sdc
greywacke_BLOCK_LEFS := $(BUILD)/deposit/deposit.lef
greywacke_BLOCK_LIBS := $(BUILD)/deposit/deposit_ss.lib

FLOW_COMMON := flow/open.tcl flow/settings/kit.tcl tools/layout_tool.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
REGFILE_LIB := $(KIT)/fakeregfile_128x64.lib

.PHONY: all synth floorplan place kit clean-% FORCE
all: place

# CONTENT STAMPS
# A stage's stamp holds the hash of everything that it reads and is rewritten only when
# that hash changes, so a fresh checkout over an old build/ redoes nothing.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# RUN-TIME KIT COPIES
kit: $(REGFILE_LIB)

$(KIT)/regfile.hash: FORCE
	$(call stamp,$@,flow/scripts/regfile_lib.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)

$(REGFILE_LIB): $(KIT)/regfile.hash
	tclsh flow/scripts/regfile_lib.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

# STAGES OF A LEVEL
define level_rules
.PHONY: $1-synth $1-floorplan $1-place $1-check
$1-synth: $(BUILD)/$1/synth.v
$1-floorplan: $(BUILD)/$1/floorplan.odb
$1-place: $(BUILD)/$1/place.odb $(BUILD)/$1/$1_placed.png
synth: $1-synth
floorplan: $1-floorplan
place: $1-place

$(BUILD)/$1/synth.hash: $(REGFILE_LIB) $$($1_BLOCK_LIBS) $$($1_BLOCK_LEFS) FORCE
	$$(call stamp,$$@,$$($1_RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings/kit.tcl $(REGFILE_LIB) \
		$$($1_BLOCK_LIBS) $$($1_BLOCK_LEFS),$(SYNTH_VERSION) $(THREADS) $$($1_RTL))

$(BUILD)/$1/synth.v: $(BUILD)/$1/synth.hash
	DESIGN=$1 RESULTS=$(BUILD)/$1 THREADS=$(THREADS) RTL_FILES="$$($1_RTL)" SDC_FILE=$$($1_SDC) \
	BLOCK_LIBS="$$($1_BLOCK_LIBS)" BLOCK_LEFS="$$($1_BLOCK_LEFS)" \
	$(SYNTH_RUN) > $(BUILD)/$1/synth.log 2>&1 || { tail -20 $(BUILD)/$1/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$1/synth.log

$(BUILD)/$1/floorplan.hash: $(BUILD)/$1/synth.v FORCE
	$$(call stamp,$$@,$(BUILD)/$1/synth.v $(CONSTRAINTS) $(FLOW_COMMON) flow/settings/$1.tcl flow/floorplan.tcl \
		$$(wildcard flow/$1_*.tcl) flow/bank_tracks.tcl flow/taps.tcl flow/scan_swap.tcl $(REGFILE_LIB) $$($1_BLOCK_LIBS) $$($1_BLOCK_LEFS),$(PNR_VERSION))

$(BUILD)/$1/floorplan.odb: $(BUILD)/$1/floorplan.hash
	LEVEL=$1 RESULTS=$(BUILD)/$1 NETLIST=$(BUILD)/$1/synth.v SDC=$$($1_SDC) \
	BLOCK_LIBS="$$($1_BLOCK_LIBS)" BLOCK_LEFS="$$($1_BLOCK_LEFS)" \
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/$1/floorplan.log 2>&1 || { tail -20 $(BUILD)/$1/floorplan.log; exit 1; }

$(BUILD)/$1/place.hash: $(BUILD)/$1/floorplan.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$1/floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/settings/$1.tcl flow/place.tcl flow/checks.tcl \
		flow/scan_stitch.tcl $(REGFILE_LIB) $$($1_BLOCK_LIBS) $$($1_BLOCK_LEFS),$(PNR_VERSION))

$(BUILD)/$1/place.odb: $(BUILD)/$1/place.hash
	LEVEL=$1 RESULTS=$(BUILD)/$1 FLOORPLAN=$(BUILD)/$1/floorplan.odb SDC=$$($1_SDC) \
	BLOCK_LIBS="$$($1_BLOCK_LIBS)" BLOCK_LEFS="$$($1_BLOCK_LEFS)" \
	$(PNR_RUN) flow/place.tcl > $(BUILD)/$1/place.log 2>&1 || { tail -20 $(BUILD)/$1/place.log; exit 1; }
	@cat $(BUILD)/$1/place_summary.txt

$(BUILD)/$1/picture.hash: $(BUILD)/$1/place.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$1/place.def flow/picture.tcl flow/settings/kit.tcl $$($1_BLOCK_LEFS))

$(BUILD)/$1/$1_placed.png: $(BUILD)/$1/picture.hash
	DEF=$(BUILD)/$1/place.def IMAGE=$$@ BLOCK_LEFS="$$($1_BLOCK_LEFS)" \
	$(VIEW_RUN) flow/picture.tcl > $(BUILD)/$1/picture.log 2>&1 || { tail -20 $(BUILD)/$1/picture.log; exit 1; }

# The check holds the placed layout to the floorplan and scan targets. CHECK_DEF names
# another layout to check, such as an edited copy.
$1-check: $(BUILD)/$1/place.odb
	LEVEL=$1 DEF=$$(or $$(CHECK_DEF),$(BUILD)/$1/place.def) BLOCK_LEFS="$$($1_BLOCK_LEFS)" \
	$(CHECK_RUN) scripts/check_floorplan.tcl

clean-$1:
	rm -rf $(BUILD)/$1
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS FOR THE TOP
# Each corner's timing view is written in a session of its own, from the constraints
# without their driving cells.
deposit-abstract: $(BUILD)/deposit/deposit.lef $(BUILD)/deposit/deposit_ss.lib $(BUILD)/deposit/deposit_tt.lib $(BUILD)/deposit/deposit_ff.lib
.PHONY: deposit-abstract

$(BUILD)/deposit/abstract.hash: $(BUILD)/deposit/place.odb FORCE
	$(call stamp,$@,$(BUILD)/deposit/place.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/settings/deposit.tcl flow/abstract.tcl,$(PNR_VERSION))

$(BUILD)/deposit/deposit_%.lib: $(BUILD)/deposit/abstract.hash
	LEVEL=deposit RESULTS=$(BUILD)/deposit CORNER=$(shell echo $* | tr a-z A-Z) DATABASE=$(BUILD)/deposit/place.odb \
	SDC=$(deposit_VIEW_SDC) BLOCK_LIBS= BLOCK_LEFS= \
	$(PNR_RUN) flow/abstract.tcl > $(BUILD)/deposit/abstract_$*.log 2>&1 || { tail -20 $(BUILD)/deposit/abstract_$*.log; exit 1; }

$(BUILD)/deposit/deposit.lef: $(BUILD)/deposit/deposit_ss.lib

# CLOCK TREE, ROUTING AND GDS OF THE PARTITION
# The clock tree and routing time the slow and fast corners together.
CORNERS_COMMON := flow/open_corners.tcl flow/reports.tcl flow/settings/kit.tcl tools/layout_tool.tcl
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register file has no layout in the kit and stays a black box in the GDS.
GDS_ALLOW_EMPTY := fake.*

# Each level's clock tree and routing read the views of its blocks at every corner. The top
# reads the routed partition's views and merges its GDS.
deposit_LAYOUT_LIBS :=
deposit_LAYOUT_LEFS :=
deposit_GDS_BLOCKS :=
greywacke_LAYOUT_LIBS := $(BUILD)/deposit/routed/deposit_ss.lib
greywacke_LAYOUT_LEFS := $(BUILD)/deposit/deposit.lef
greywacke_GDS_BLOCKS := $(BUILD)/deposit/final.gds

define layout_rules
.PHONY: $1-cts $1-route $1-eco $1-gds
$1-cts: $(BUILD)/$1/cts.odb
$1-route: $(BUILD)/$1/routed.odb
$1-eco: $(BUILD)/$1/final.odb
$1-gds: $(BUILD)/$1/final.gds

$(BUILD)/$1/cts.hash: $(BUILD)/$1/place.odb $$($1_LAYOUT_LIBS) $$(subst _ss.lib,_ff.lib,$$($1_LAYOUT_LIBS)) FORCE
	$$(call stamp,$$@,$(BUILD)/$1/place.odb $(CONSTRAINTS) $(CORNERS_COMMON) flow/settings/$1.tcl flow/cts.tcl flow/clock_trunk.tcl \
		$(REGFILE_LIB) $$($1_LAYOUT_LIBS) $$(subst _ss.lib,_ff.lib,$$($1_LAYOUT_LIBS)),$(PNR_VERSION))

$(BUILD)/$1/cts.odb: $(BUILD)/$1/cts.hash
	LEVEL=$1 RESULTS=$(BUILD)/$1 PLACED=$(BUILD)/$1/place.odb SDC=$$($1_SDC) \
	BLOCK_LIBS="$$($1_LAYOUT_LIBS)" BLOCK_LEFS="$$($1_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/$1/cts.log 2>&1 || { tail -20 $(BUILD)/$1/cts.log; exit 1; }
	@cat $(BUILD)/$1/cts_summary.txt

$(BUILD)/$1/route.hash: $(BUILD)/$1/cts.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$1/cts.odb $(CONSTRAINTS) $(CORNERS_COMMON) flow/settings/$1.tcl flow/route.tcl \
		$(REGFILE_LIB) $$($1_LAYOUT_LIBS) $$(subst _ss.lib,_ff.lib,$$($1_LAYOUT_LIBS)),$(PNR_VERSION))

$(BUILD)/$1/routed.odb: $(BUILD)/$1/route.hash
	LEVEL=$1 RESULTS=$(BUILD)/$1 CLOCKED=$(BUILD)/$1/cts.odb SDC=$$($1_SDC) \
	BLOCK_LIBS="$$($1_LAYOUT_LIBS)" BLOCK_LEFS="$$($1_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/route.tcl > $(BUILD)/$1/route.log 2>&1 || { tail -20 $(BUILD)/$1/route.log; exit 1; }
	@cat $(BUILD)/$1/route_summary.txt

# The ECO stage repairs the routed database once more and fills it.
$(BUILD)/$1/eco.hash: $(BUILD)/$1/routed.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$1/routed.odb $(CONSTRAINTS) $(CORNERS_COMMON) flow/settings/$1.tcl flow/eco.tcl \
		$(REGFILE_LIB) $$($1_LAYOUT_LIBS) $$(subst _ss.lib,_ff.lib,$$($1_LAYOUT_LIBS)),$(PNR_VERSION))

$(BUILD)/$1/final.odb: $(BUILD)/$1/eco.hash
	LEVEL=$1 RESULTS=$(BUILD)/$1 ROUTED=$(BUILD)/$1/routed.odb SDC=$$($1_SDC) \
	BLOCK_LIBS="$$($1_LAYOUT_LIBS)" BLOCK_LEFS="$$($1_LAYOUT_LEFS)" \
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/$1/eco.log 2>&1 || { tail -20 $(BUILD)/$1/eco.log; exit 1; }
	@cat $(BUILD)/$1/eco_summary.txt

$(BUILD)/$1/final.def: $(BUILD)/$1/final.odb

$(BUILD)/$1/gds.hash: $(BUILD)/$1/final.odb $$($1_GDS_BLOCKS) FORCE
	$$(call stamp,$$@,$(BUILD)/$1/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $$($1_LAYOUT_LEFS) $$($1_GDS_BLOCKS),$(STREAM_VERSION) $(GDS_ALLOW_EMPTY))

$(BUILD)/$1/final.gds: $(BUILD)/$1/gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(STREAM_RUN) flow/gds.py -rd def_file=$(BUILD)/$1/final.def -rd gds_file=$$@ \
		-rd top=$1 -rd lefs="$(KIT_LEFS) $$($1_LAYOUT_LEFS)" -rd cells="$(KIT_GDS)" -rd blocks="$$($1_GDS_BLOCKS)" \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(BUILD)/$1/gds.log 2>&1 || { tail -20 $(BUILD)/$1/gds.log; exit 1; }

# The routed picture is drawn from the final DEF, wires included.
$(BUILD)/$1/routed_picture.hash: $(BUILD)/$1/final.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$1/final.def flow/picture.tcl flow/settings/kit.tcl $$($1_LAYOUT_LEFS))

$(BUILD)/$1/$1_routed.png: $(BUILD)/$1/routed_picture.hash
	DEF=$(BUILD)/$1/final.def IMAGE=$$@ BLOCK_LEFS="$$($1_LAYOUT_LEFS)" \
	$(VIEW_RUN) flow/picture.tcl > $(BUILD)/$1/routed_picture.log 2>&1 || { tail -20 $(BUILD)/$1/routed_picture.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# ROUTED PARTITION VIEWS
# The same views from the routed partition, with its clock tree and extracted wires, beside
# those of the placed one, which the top reads until it moves over.
ROUTED_VIEWS := $(BUILD)/deposit/routed
deposit-abstract-routed: $(ROUTED_VIEWS)/deposit.lef $(ROUTED_VIEWS)/deposit_ss.lib $(ROUTED_VIEWS)/deposit_tt.lib \
	$(ROUTED_VIEWS)/deposit_ff.lib
.PHONY: deposit-abstract-routed

$(ROUTED_VIEWS)/abstract.hash: $(BUILD)/deposit/final.odb FORCE
	$(call stamp,$@,$(BUILD)/deposit/final.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/settings/deposit.tcl flow/abstract.tcl,$(PNR_VERSION))

$(ROUTED_VIEWS)/deposit_%.lib: $(ROUTED_VIEWS)/abstract.hash
	LEVEL=deposit RESULTS=$(ROUTED_VIEWS) CORNER=$(shell echo $* | tr a-z A-Z) DATABASE=$(BUILD)/deposit/final.odb \
	SDC=$(deposit_VIEW_SDC) BLOCK_LIBS= BLOCK_LEFS= \
	$(PNR_RUN) flow/abstract.tcl > $(ROUTED_VIEWS)/abstract_$*.log 2>&1 || { tail -20 $(ROUTED_VIEWS)/abstract_$*.log; exit 1; }

$(ROUTED_VIEWS)/deposit.lef: $(ROUTED_VIEWS)/deposit_ss.lib

# HAND-OFF
# The views that a chip team takes of each routed level, with each view read back. The
# partition's abstract and timing views are those of its routed database, which the top is
# built against. The kit has one set of RC rules, and the flow times every corner on the one
# extraction of the route, so each corner's SPEF is a link to that file.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
SESSION_THREADS := 4
MODES := func shift
deposit_HANDOFF_VIEWS := $(addprefix $(ROUTED_VIEWS)/,deposit.lef deposit_ss.lib deposit_tt.lib deposit_ff.lib)
HANDOFF_BLOCK_LEFS := $(HANDOFF)/deposit/deposit.lef
HANDOFF_BLOCK_LIBS := $(HANDOFF)/deposit/deposit_ss.lib
HANDOFF_SCRIPTS := flow/handoff.tcl scripts/check_views.tcl scripts/check_gds.py

.PHONY: handoff
handoff: $(HANDOFF_LOGS)/deposit_checks.txt $(HANDOFF_LOGS)/greywacke_checks.txt eco-handoff eco2-handoff eco3-handoff \
		eco4-handoff eco5-handoff
	@grep -h "PASS\|FAIL" $(filter %.txt,$^)

# A level's routed results come from build/LEVEL unless FINAL_DIR_LEVEL names another folder,
# as the ECO's hand-off does for the top. Its modes' SDCs come from constraints/ unless
# SDC_DIR_LEVEL names another folder, as ECO 2's do.
final_dir = $(or $(FINAL_DIR_$1),$(BUILD)/$1)
sdc_dir = $(or $(SDC_DIR_$1),constraints)

# Arguments: the level, the LEFs and slow-corner views of its blocks. The GDS, the netlist and
# the SPEF are the routed level's, and each mode's SDC is written from the routed database.
define handoff_views
	@rm -rf $(HANDOFF)/$1 $(HANDOFF_LOGS)/$1_* && mkdir -p $(HANDOFF)/$1 $(HANDOFF_LOGS)
	cp $(call final_dir,$1)/final.gds $(HANDOFF)/$1/$1.gds
	cp $(call final_dir,$1)/final.v $(HANDOFF)/$1/$1.v
	cp $(call final_dir,$1)/final.spef $(HANDOFF)/$1/$1_ss.spef
	ln -f $(HANDOFF)/$1/$1_ss.spef $(HANDOFF)/$1/$1_tt.spef
	ln -f $(HANDOFF)/$1/$1_ss.spef $(HANDOFF)/$1/$1_ff.spef
	@for mode in $(MODES); do \
		LEVEL=$1 RESULTS=$(HANDOFF)/$1 THREADS=$(SESSION_THREADS) DATABASE=$(call final_dir,$1)/final.odb \
		SPEF=$(HANDOFF)/$1/$1_ss.spef SDC=$(call sdc_dir,$1)/$1_$$mode.sdc OUT_SDC=$(HANDOFF)/$1/$1_$$mode.sdc \
		PINS=$(HANDOFF)/$1/$1_pins.txt BLOCK_LEFS="$2" BLOCK_LIBS="$3" \
		$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$1_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_LOGS)/$1_$$mode.log; echo "HANDOFF FAIL: $1 $$mode did not run"; exit 1; }; \
	done
	@grep -h "^pins:" $(HANDOFF_LOGS)/$1_func.log | sed "s/^/$1 /"
endef

# Arguments: the level, the netlists to link, the LEFs and slow-corner views of its blocks,
# the SPEF of the blocks' netlists, the log.
define check_views
	@LEVEL=$1 THREADS=$(SESSION_THREADS) NETLISTS="$2" BLOCK_LEFS="$3" BLOCK_LIBS="$4" \
	EXPECTED_WARNINGS="$(PNR_EXPECTED_WARNINGS)" \
	SPEF_STEM=$(if $2,$(HANDOFF)/$1/$1) BLOCK_SPEF_STEM=$5 \
	SDCS="$(if $2,$(foreach mode,$(MODES),$(HANDOFF)/$1/$1_$(mode).sdc))" \
	$(PNR_RUN) scripts/check_views.tcl > $6 2>&1; \
	status=$$?; \
	grep -h "^ok\|^MISS\|^VIEWS" $6 || { tail -20 $6; echo "VIEWS FAIL: $1, no verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^VIEWS PASS" $6
endef

define check_gds
	@PLATFORM_DIR=$(PLATFORM_DIR) $(STREAM_RUN) scripts/check_gds.py -rd gds_file=$(HANDOFF)/$1/$1.gds \
		-rd def_file=$(call final_dir,$1)/final.def -rd top=$1 -rd blocks="$2" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(HANDOFF_LOGS)/$1_gds.log 2>&1; \
	status=$$?; \
	grep -h "^ok\|^MISS\|^GDS" $(HANDOFF_LOGS)/$1_gds.log || { tail -20 $(HANDOFF_LOGS)/$1_gds.log; echo "GDS FAIL: $1, no verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^GDS PASS" $(HANDOFF_LOGS)/$1_gds.log
endef

$(HANDOFF_LOGS)/deposit_checks.txt: $(BUILD)/deposit/final.odb $(BUILD)/deposit/final.gds $(deposit_HANDOFF_VIEWS) \
		$(CONSTRAINTS) $(FLOW_COMMON) $(HANDOFF_SCRIPTS)
	$(call handoff_views,deposit,,)
	cp $(deposit_HANDOFF_VIEWS) $(HANDOFF)/deposit/
	$(call check_views,deposit,,$(HANDOFF_BLOCK_LEFS),$(HANDOFF_BLOCK_LIBS),,$(HANDOFF_LOGS)/deposit_abstract.log)
	$(call check_views,deposit,$(HANDOFF)/deposit/deposit.v,,,,$(HANDOFF_LOGS)/deposit_views.log)
	$(call check_gds,deposit,)
	@cat $(HANDOFF_LOGS)/deposit_abstract.log $(HANDOFF_LOGS)/deposit_views.log $(HANDOFF_LOGS)/deposit_gds.log \
		| grep -h "^ok\|^MISS\|PASS\|FAIL" > $@

# The top's views are checked once with the partition's hand-off views in its place, and once
# as a hierarchy with the partition's netlist and SPEF in each instance.
$(HANDOFF_LOGS)/greywacke_checks.txt: $(call final_dir,greywacke)/final.odb $(call final_dir,greywacke)/final.gds \
		$(HANDOFF_LOGS)/deposit_checks.txt $(CONSTRAINTS) $(wildcard $(call sdc_dir,greywacke)/*.sdc) $(FLOW_COMMON) \
		$(HANDOFF_SCRIPTS)
	$(call handoff_views,greywacke,$(HANDOFF_BLOCK_LEFS),$(HANDOFF_BLOCK_LIBS))
	cat $(HANDOFF)/deposit/deposit.v $(HANDOFF)/greywacke/greywacke.v > $(HANDOFF)/greywacke/greywacke_hier.v
	$(call check_views,greywacke,$(HANDOFF)/greywacke/greywacke.v,$(HANDOFF_BLOCK_LEFS),$(HANDOFF_BLOCK_LIBS),,$(HANDOFF_LOGS)/greywacke_views.log)
	$(call check_views,greywacke,$(HANDOFF)/greywacke/greywacke_hier.v,,,$(HANDOFF)/deposit/deposit,$(HANDOFF_LOGS)/greywacke_hier.log)
	$(call check_gds,greywacke,$(basename $(notdir $(HANDOFF_BLOCK_LEFS))))
	@cat $(HANDOFF_LOGS)/greywacke_views.log $(HANDOFF_LOGS)/greywacke_hier.log $(HANDOFF_LOGS)/greywacke_gds.log \
		| grep -h "^ok\|^MISS\|PASS\|FAIL" > $@

# BUMP SOURCES
# Sign-off reads the top's bumps from signoff/greywacke.sources.toml in the checkout, so the
# file is generated from the routed DEF and committed. The check writes it afresh and fails
# where the committed copy differs, as it did on the copy written for the first outline,
# whose bumps covered 294 x 185 um of the 373 x 249 um die (run 89).
SOURCES_FILE := signoff/greywacke.sources.toml
.PHONY: greywacke-sources greywacke-sources-check
greywacke-sources: $(BUILD)/greywacke/final.odb
	python3 signoff/bump_sources.py $(BUILD)/greywacke/final.def $(SOURCES_FILE)

greywacke-sources-check: $(BUILD)/greywacke/final.odb
	@mkdir -p $(BUILD)/checks/sources
	python3 signoff/bump_sources.py $(BUILD)/greywacke/final.def $(BUILD)/checks/sources/greywacke.sources.toml
	@cmp -s $(BUILD)/checks/sources/greywacke.sources.toml $(SOURCES_FILE) \
		&& echo "SOURCES PASS: $(SOURCES_FILE) matches the routed DEF" \
		|| { echo "SOURCES FAIL: $(SOURCES_FILE) differs from the bumps of the routed DEF (make greywacke-sources)"; exit 1; }

include tools/equivalence/equivalence.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
include eco/eco5.mk

FORCE:

# PICTURES FOR THE RUN RECORDS
# Small copies of each level's placed and routed pictures, for runs/ and the README (the
# routed top).
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level)_placed.png $(BUILD)/$(level)/$(level)_routed.png)
	for level in $(LEVELS); do for stage in placed routed; do \
		$(IMAGE_SHRINK) $(BUILD)/$$level/$${level}_$$stage.png runs/$${level}_$$stage.png; \
	done; done

# CONTINUOUS INTEGRATION
# The README's test command: the bench with its coverage and mutants at both levels, the
# partition through placement with the flow's own checks, equivalence of its netlist, the
# constraints at every level before routing, the floorplan check and the project's own short
# checks, with the function checks and the four-state start of the ECOs' patched copies. Each
# sign-off run gets a folder of its own, because a run empties its folder. The function checks
# of the two levels and of the ECOs run side by side, four jobs each.
CI := $(BUILD)/ci
SIGNOFF := signoff
CI_FUNCTION := lock,design,bench,coverage,mutants
.PHONY: ci ci-function ci-flow ci-early ci-own

ci: tools-check ci-function ci-flow ci-early ci-own

ci-function: eco-sources eco2-sources eco3-sources eco4-sources
	@mkdir -p $(CI); status=0; \
	$(SIGNOFF) run signoff/deposit.toml --only $(CI_FUNCTION) -j 4 --out $(CI)/deposit-function \
		> $(CI)/deposit-function.log 2>&1 & deposit=$$!; \
	$(SIGNOFF) run signoff/greywacke-eco1.toml --only $(CI_FUNCTION) -D deposit_views=$(BUILD)/deposit -j 4 \
		--out $(CI)/greywacke-eco1-function > $(CI)/greywacke-eco1-function.log 2>&1 & eco=$$!; \
	$(SIGNOFF) run signoff/greywacke-eco2.toml --only $(CI_FUNCTION) -D deposit_views=$(BUILD)/deposit -j 4 \
		--out $(CI)/greywacke-eco2-function > $(CI)/greywacke-eco2-function.log 2>&1 & eco2=$$!; \
	$(SIGNOFF) run signoff/greywacke-eco3.toml --only $(CI_FUNCTION) -D deposit_views=$(BUILD)/deposit -j 4 \
		--out $(CI)/greywacke-eco3-function > $(CI)/greywacke-eco3-function.log 2>&1 & eco3=$$!; \
	$(SIGNOFF) run signoff/greywacke-eco4.toml --only $(CI_FUNCTION) -D deposit_views=$(BUILD)/deposit -j 4 \
		--out $(CI)/greywacke-eco4-function > $(CI)/greywacke-eco4-function.log 2>&1 & eco4=$$!; \
	$(SIGNOFF) run signoff/greywacke.toml --only $(CI_FUNCTION) -D deposit_views=$(BUILD)/deposit -j 4 \
		--out $(CI)/greywacke-function > $(CI)/greywacke-function.log 2>&1 || status=1; \
	wait $$deposit || status=1; \
	wait $$eco || status=1; \
	wait $$eco2 || status=1; \
	wait $$eco3 || status=1; \
	wait $$eco4 || status=1; \
	cat $(CI)/deposit-function.log $(CI)/greywacke-function.log $(CI)/greywacke-eco1-function.log \
		$(CI)/greywacke-eco2-function.log $(CI)/greywacke-eco3-function.log $(CI)/greywacke-eco4-function.log; \
	$(SIGNOFF) validate signoff/greywacke-eco5.toml || status=1; \
	exit $$status

ci-flow: deposit-place deposit-check deposit-equivalence deposit-abstract greywacke-synth

ci-early: ci-flow
	$(SIGNOFF) run signoff/deposit.toml --early $(BUILD)/deposit/place.def -j 4 --out $(CI)/deposit-early
	$(SIGNOFF) run signoff/greywacke.toml --early $(BUILD)/greywacke/synth.v -D deposit_views=$(BUILD)/deposit -j 4 --out $(CI)/greywacke-early

# The project's own short checks: four-state start, latency, scan shift on the placed partition
# and the ghost unit's window relation.
ci-own: ci-flow
	$(MAKE) fourstate eco-fourstate eco2-fourstate eco3-fourstate eco4-fourstate latency deposit-scan ghost-relation
	python3 scripts/layout_figures.py $(BUILD)/deposit/place.def

# OWN CHECKS
# Latency of one coarse particle from the in_ port to its first bank write, against the
# specification's limit. LATENCY_LIMIT sets another limit, such as one below the measured
# value to see the check fail.
LATENCY_LIMIT ?= 18
LATENCY_DIR := $(BUILD)/checks/latency
LATENCY_SOURCES = rtl/common/fakeregfile_128x64_model.sv tests/icg_cell_model.sv \
	$(sort $(deposit_RTL) $(greywacke_RTL)) tests/latency_tb.sv

.PHONY: latency
latency: $(LATENCY_DIR)/obj/latency
	@$< +verilator+seed+1 +verilator+rand+reset+2 +limit=$(LATENCY_LIMIT) > $(LATENCY_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -h "^NOTE\|^FIGURE" $(LATENCY_DIR)/sim.log; \
	grep -h "^LATENCY" $(LATENCY_DIR)/sim.log || { tail -20 $(LATENCY_DIR)/sim.log; echo "LATENCY FAIL: no verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^LATENCY PASS" $(LATENCY_DIR)/sim.log

$(LATENCY_DIR)/obj/latency: $(LATENCY_SOURCES)
	@mkdir -p $(LATENCY_DIR)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		-j 4 --threads 1 --top-module latency_tb -Mdir $(LATENCY_DIR)/obj -o latency $(LATENCY_SOURCES) \
		> $(LATENCY_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/build.log; exit 1; }

# GHOST UNIT MUTANT PROOF
# Equivalence of the ghost unit with a copy changed by GHOST_PROOF_EDIT, from a start of zeros
# under any inputs. The four banks are cut out: their read data is an input shared by both
# copies and their other pins are compared as outputs. The clock gates become enables, which
# is what their latch gives at the rising edge, so that one clock steps the whole proof. The
# proof runs for at most an hour. GHOST_PROOF_NO_RESET=1 holds rst_n high after the start
# of zeros, for a proof of the narrower case without a reset in the run.
GHOST_PROOF_DIR ?= $(BUILD)/checks/ghost_proof
GHOST_PROOF_RTL := rtl/top/ghost_unit.sv rtl/top/ghost_fifo.sv rtl/top/ghost_scan.sv rtl/top/ghost_record.sv \
	rtl/common/clock_gate.sv rtl/common/regfile_128x64.sv
GHOST_PROOF_MODELS := tests/icg_cell_model.sv rtl/common/fakeregfile_128x64_model.sv
GHOST_PROOF_EDIT ?= tests/cases/ghost_window_commit.sed

.PHONY: ghost-proof
ghost-proof:
	@rm -rf $(GHOST_PROOF_DIR) && mkdir -p $(GHOST_PROOF_DIR)/gold $(GHOST_PROOF_DIR)/gate
	@cp $(GHOST_PROOF_RTL) $(GHOST_PROOF_DIR)/gold/
	@changed=0; \
	for file in $(GHOST_PROOF_DIR)/gold/*.sv; do \
		edited=$(GHOST_PROOF_DIR)/gate/$$(basename $$file); \
		sed -f $(GHOST_PROOF_EDIT) $$file > $$edited; \
		cmp -s $$file $$edited || { echo "ghost-proof: $(GHOST_PROOF_EDIT) changes $$(basename $$file)"; changed=1; }; \
	done; \
	[ $$changed = 1 ] || { echo "GHOST PROOF FAIL: $(GHOST_PROOF_EDIT) changes nothing"; exit 1; }
	@for side in gold gate; do \
		yosys -q -l $(GHOST_PROOF_DIR)/$$side.log -p "read_slang --top ghost_unit \
			--blackboxed-module regfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_L \
			$(GHOST_PROOF_DIR)/$$side/*.sv $(GHOST_PROOF_MODELS); \
			hierarchy -top ghost_unit; proc; flatten; opt_clean -purge; \
			$(if $(GHOST_PROOF_NO_RESET),cd ghost_unit; delete -port w:rst_n; connect -set rst_n 1'1; cd ..;) \
			expose -evert t:regfile_128x64; chformal -remove; setundef -zero; \
			write_rtlil $(GHOST_PROOF_DIR)/$$side.il" \
			|| { echo "GHOST PROOF FAIL: the $$side copy did not read"; exit 1; }; \
		python3 scripts/clock_gate_enables.py $(GHOST_PROOF_DIR)/$$side.il $(GHOST_PROOF_DIR)/$$side.enabled.il \
			|| { echo "GHOST PROOF FAIL: clock gates of the $$side copy"; exit 1; }; \
	done
	@cp tests/ghost_miter.ys tests/ghost_miter.sby $(GHOST_PROOF_DIR)/
	@cd $(GHOST_PROOF_DIR) && yosys -q -l miter.log ghost_miter.ys || { echo "GHOST PROOF FAIL: no miter"; exit 1; }
	@cd $(GHOST_PROOF_DIR) && sby -f ghost_miter.sby > sby.log 2>&1; \
	grep -h "summary: Elapsed clock time" sby.log | sed "s/.*summary: /ghost-proof: /"; \
	status=$$(cat ghost_miter/status 2>/dev/null | cut -d" " -f1); \
	case "$$status" in \
		PASS) echo "GHOST PROOF PASS: $(GHOST_PROOF_EDIT) changes no output";; \
		FAIL) echo "GHOST PROOF FAIL: $(GHOST_PROOF_EDIT) changes an output, trace in $(GHOST_PROOF_DIR)/ghost_miter/engine_0"; exit 1;; \
		*) echo "GHOST PROOF FAIL: undecided ($${status:-no status})"; exit 1;; \
	esac

# GHOST UNIT WINDOW RELATION
# Survivor 92 by induction over one cycle (scripts/ghost_relation.py): the two copies of
# ghost-proof, with every flip-flop turned into a present-value input and a next-value output,
# share every flip-flop but the window position, and the check proves that a relation on the
# window position that holds now holds in the next cycle with every output equal. Reset and
# scan enable are free except while the window positions differ. GHOST_RELATION_EDIT names the
# changed copy.
GHOST_RELATION_DIR ?= $(BUILD)/checks/ghost_relation
GHOST_RELATION_EDIT ?= tests/cases/ghost_window_commit.sed

.PHONY: ghost-relation
ghost-relation:
	@rm -rf $(GHOST_RELATION_DIR) && mkdir -p $(GHOST_RELATION_DIR)/gold $(GHOST_RELATION_DIR)/gate
	@cp $(GHOST_PROOF_RTL) $(GHOST_RELATION_DIR)/gold/
	@changed=0; \
	for file in $(GHOST_RELATION_DIR)/gold/*.sv; do \
		edited=$(GHOST_RELATION_DIR)/gate/$$(basename $$file); \
		sed -f $(GHOST_RELATION_EDIT) $$file > $$edited; \
		cmp -s $$file $$edited || { echo "ghost-relation: $(GHOST_RELATION_EDIT) changes $$(basename $$file)"; changed=1; }; \
	done; \
	[ $$changed = 1 ] || { echo "GHOST RELATION FAIL: $(GHOST_RELATION_EDIT) changes nothing"; exit 1; }
	@for side in gold gate; do \
		yosys -q -l $(GHOST_RELATION_DIR)/$$side.log -p "read_slang --top ghost_unit \
			--blackboxed-module regfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_L \
			$(GHOST_RELATION_DIR)/$$side/*.sv $(GHOST_PROOF_MODELS); \
			hierarchy -top ghost_unit; proc; flatten; opt_clean -purge; \
			expose -evert t:regfile_128x64; chformal -remove; setundef -zero; \
			write_rtlil $(GHOST_RELATION_DIR)/$$side.il" \
			|| { echo "GHOST RELATION FAIL: the $$side copy did not read"; exit 1; }; \
		python3 scripts/clock_gate_enables.py $(GHOST_RELATION_DIR)/$$side.il $(GHOST_RELATION_DIR)/$$side.enabled.il \
			|| { echo "GHOST RELATION FAIL: clock gates of the $$side copy"; exit 1; }; \
		yosys -q -p "read_rtlil $(GHOST_RELATION_DIR)/$$side.enabled.il; dffunmap; expose -evert-dff; \
			rename ghost_unit $$side; hierarchy -top $$side; write_rtlil $(GHOST_RELATION_DIR)/$$side.turned.il" \
			|| { echo "GHOST RELATION FAIL: the $$side copy's flip-flops were not turned into ports"; exit 1; }; \
	done
	@python3 scripts/ghost_relation.py $(GHOST_RELATION_DIR)/gold.enabled.il $(GHOST_RELATION_DIR)/gold.turned.il \
		$(GHOST_RELATION_DIR)/gate.turned.il $(GHOST_RELATION_DIR)/step.v || { echo "GHOST RELATION FAIL: no harness"; exit 1; }
	@yosys -q -p "read_rtlil $(GHOST_RELATION_DIR)/gold.turned.il; read_rtlil $(GHOST_RELATION_DIR)/gate.turned.il; \
		write_rtlil $(GHOST_RELATION_DIR)/pair.il" || { echo "GHOST RELATION FAIL: no pair"; exit 1; }
	@cp tests/ghost_relation.sby $(GHOST_RELATION_DIR)/
	@cd $(GHOST_RELATION_DIR) && sby -f ghost_relation.sby > sby.log 2>&1; \
	grep -h "summary: Elapsed clock time" sby.log | sed "s/.*summary: /ghost-relation: /"; \
	status=$$(cat ghost_relation/status 2>/dev/null | cut -d" " -f1); \
	case "$$status" in \
		PASS) echo "GHOST RELATION PASS: $(GHOST_RELATION_EDIT) changes no output while reset and scan enable stay low with the window positions apart";; \
		FAIL) echo "GHOST RELATION FAIL: $(GHOST_RELATION_EDIT) breaks the relation or an output in one step, model in $(GHOST_RELATION_DIR)/ghost_relation/engine_0"; exit 1;; \
		*) echo "GHOST RELATION FAIL: undecided ($${status:-no status})"; exit 1;; \
	esac

# FLAT TIMING
# The top's routed netlist with each partition's routed netlist and parasitics in place of its
# timing view, one corner a session, in each mode. FLAT_TOP names another top's folder, such
# as the ECO's.
FLAT_DIR := $(BUILD)/checks/flat
FLAT_CORNERS := SS FF
FLAT_TOP := $(BUILD)/greywacke

.PHONY: flat-timing
flat-timing: $(BUILD)/greywacke/final.odb $(BUILD)/deposit/final.odb
	@mkdir -p $(FLAT_DIR)
	@for mode in $(MODES); do \
		for corner in $(FLAT_CORNERS); do \
			MODE=$$mode CORNER=$$corner CHECKS="setup hold" THREADS=$(SESSION_THREADS) \
			REPORT=$(FLAT_DIR)/flat_$${mode}_$$corner.txt SDC=$(call sdc_dir,greywacke)/greywacke_$$mode.sdc \
			TOP_NETLIST=$(FLAT_TOP)/final.v TOP_SPEF=$(FLAT_TOP)/final.spef \
			BLOCK_NETLIST=$(BUILD)/deposit/final.v BLOCK_SPEF=$(BUILD)/deposit/final.spef \
			$(PNR_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(FLAT_DIR)/flat_$${mode}_$$corner.log; echo "FLAT TIMING FAIL: $$mode $$corner did not run"; exit 1; }; \
			tail -1 $(FLAT_DIR)/flat_$${mode}_$$corner.txt; \
		done; \
	done

# END-OF-LIFE TIMING
# Each level's hand-off views at the long-life grade, and the top flat with the partitions'
# netlists and parasitics, in both modes: setup at SS, hold at SS and FF, one corner a
# session. Each report ends in its summary line.
EOL_DIR := $(BUILD)/eol
EOL_CHECKS_SS := setup hold
EOL_CHECKS_FF := hold
lower = $(shell echo $1 | tr A-Z a-z)

# Arguments: the level, the mode, the corner, the LEFs and slow-corner views of its blocks.
define eol_level
	@LEVEL=$1 MODE=$2 CORNER=$3 CHECKS="$(EOL_CHECKS_$3)" THREADS=$(SESSION_THREADS) \
	BLOCK_LEFS="$4" BLOCK_LIBS="$5" NETLIST=$(HANDOFF)/$1/$1.v SPEF=$(HANDOFF)/$1/$1_$(call lower,$3).spef \
	SDC=$(HANDOFF)/$1/$1_$2.sdc REPORT=$(EOL_DIR)/$1_$2_$3.txt \
	$(PNR_RUN) flow/level_timing.tcl > $(EOL_DIR)/$1_$2_$3.log 2>&1 \
		|| { tail -20 $(EOL_DIR)/$1_$2_$3.log; echo "EOL TIMING FAIL: $1 $2 $3 did not run"; exit 1; }
	@tail -1 $(EOL_DIR)/$1_$2_$3.txt | tee -a $(EOL_DIR)/summary.txt

endef

define eol_flat
	@MODE=$1 CORNER=$2 CHECKS="$(EOL_CHECKS_$2)" THREADS=$(SESSION_THREADS) \
	TOP_NETLIST=$(HANDOFF)/greywacke/greywacke.v TOP_SPEF=$(HANDOFF)/greywacke/greywacke_$(call lower,$2).spef \
	BLOCK_NETLIST=$(HANDOFF)/deposit/deposit.v BLOCK_SPEF=$(HANDOFF)/deposit/deposit_$(call lower,$2).spef \
	SDC=$(call sdc_dir,greywacke)/greywacke_$1.sdc REPORT=$(EOL_DIR)/flat_$1_$2.txt \
	$(PNR_RUN) flow/flat_timing.tcl > $(EOL_DIR)/flat_$1_$2.log 2>&1 \
		|| { tail -20 $(EOL_DIR)/flat_$1_$2.log; echo "EOL TIMING FAIL: flat $1 $2 did not run"; exit 1; }
	@tail -1 $(EOL_DIR)/flat_$1_$2.txt | tee -a $(EOL_DIR)/summary.txt

endef

# Arguments: the mode and the corner.
define eol_sessions
$(call eol_level,deposit,$1,$2,,)
$(call eol_level,greywacke,$1,$2,$(HANDOFF_BLOCK_LEFS),$(HANDOFF_BLOCK_LIBS))
$(call eol_flat,$1,$2)
endef

.PHONY: eol-timing
eol-timing: $(HANDOFF_LOGS)/deposit_checks.txt $(HANDOFF_LOGS)/greywacke_checks.txt
	@rm -rf $(EOL_DIR) && mkdir -p $(EOL_DIR)
	$(foreach mode,$(MODES),$(foreach corner,SS FF,$(call eol_sessions,$(mode),$(corner))))

# CLOCK LAYERS
# Every clock net upstream of the leaf buffers stays on its level's clock layers, apart from
# the wire that reaches its pins.
clock_layers_of = $(shell sed -n 's/^set clock_layers *//p' flow/settings/$1.tcl)

.PHONY: clock-layers
clock-layers: $(BUILD)/deposit/final.odb $(BUILD)/greywacke/final.odb
	python3 scripts/clock_layers.py $(BUILD)/deposit/final.def --layers $(call clock_layers_of,deposit)
	python3 scripts/clock_layers.py $(BUILD)/greywacke/final.def --layers $(call clock_layers_of,greywacke)

# CLOCK REPORT
# Each level's clock trunks by layer, and the largest clock and data transitions of its
# hand-off views at every corner. It fails on a trunk below its level's clock layers beyond
# pin access. CLOCK_EDIT names a sed script that is applied to a copy of each routed DEF
# first, such as a case in tests/cases/ that moves a trunk off its layers.
CLOCK_DIR := $(BUILD)/checks/clock
CLOCK_CORNERS := SS TT FF
CLOCK_EDIT ?=

# Arguments: the level, the LEFs and slow-corner views of its blocks.
define clock_report
	@for corner in $(CLOCK_CORNERS); do \
		view=$$(echo $$corner | tr A-Z a-z); \
		LEVEL=$1 MODE=func CORNER=$$corner THREADS=$(SESSION_THREADS) BLOCK_LEFS="$2" BLOCK_LIBS="$3" \
		NETLIST=$(HANDOFF)/$1/$1.v SPEF=$(HANDOFF)/$1/$1_$$view.spef SDC=$(HANDOFF)/$1/$1_func.sdc \
		TRANSITIONS=$(CLOCK_DIR)/$1_$$corner.txt \
		$(PNR_RUN) flow/level_timing.tcl > $(CLOCK_DIR)/$1_$$corner.log 2>&1 \
			|| { tail -20 $(CLOCK_DIR)/$1_$$corner.log; echo "CLOCK LAYERS FAIL: $1 $$corner did not run"; exit 1; }; \
	done
	@def=$(call final_dir,$1)/final.def; \
	if [ -n "$(CLOCK_EDIT)" ]; then \
		sed -f $(CLOCK_EDIT) $$def > $(CLOCK_DIR)/$1.def; \
		cmp -s $$def $(CLOCK_DIR)/$1.def && echo "clock-report: $(CLOCK_EDIT) changes nothing in $1" \
			|| echo "clock-report: $(CLOCK_EDIT) edits the DEF of $1"; \
		def=$(CLOCK_DIR)/$1.def; \
	fi; \
	echo "$1:"; \
	python3 scripts/clock_layers.py $$def --layers $(call clock_layers_of,$1) --report $(CLOCK_DIR)/$1.txt \
		--transitions $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$1_$(corner).txt) || touch $(CLOCK_DIR)/failed

endef

.PHONY: clock-report
clock-report: $(HANDOFF_LOGS)/deposit_checks.txt $(HANDOFF_LOGS)/greywacke_checks.txt \
		$(BUILD)/deposit/final.odb $(BUILD)/greywacke/final.odb
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	$(call clock_report,deposit,,)
	$(call clock_report,greywacke,$(HANDOFF_BLOCK_LEFS),$(HANDOFF_BLOCK_LIBS))
	@! test -f $(CLOCK_DIR)/failed

# SLVT SHARE AND UTILIZATION
.PHONY: layout-figures
layout-figures: $(BUILD)/deposit/final.odb $(BUILD)/greywacke/final.odb
	python3 scripts/layout_figures.py $(BUILD)/deposit/final.def
	python3 scripts/layout_figures.py $(BUILD)/greywacke/final.def --lef $(BUILD)/deposit/deposit.lef

# SIGN-OFF
# Every level from its sources to GDS, ECOs 1 to 5 on the top, the sign-off command on the
# partition while the top is built, then on ECO 5's top, whose levels check reads the
# partition's run, and the project's own checks on release 1.1's top and on ECO 5's. The IR
# split reads the sign-off reports.
SIGNOFF_DIR := $(BUILD)/signoff
# ECO_RECORD=--record renews the ECO's figures in runs/signoff.csv, which its record check
# compares with; a release run leaves it empty.
ECO_RECORD :=

.PHONY: signoff own-checks
signoff: deposit-gds deposit-abstract-routed
	@mkdir -p $(SIGNOFF_DIR); status=0; \
	$(SIGNOFF) run signoff/deposit.toml -j 4 --out $(SIGNOFF_DIR)/deposit > $(SIGNOFF_DIR)/deposit.log 2>&1 & deposit=$$!; \
	$(MAKE) eco4-sources eco4-synth eco5-gds || status=1; \
	wait $$deposit || status=1; cat $(SIGNOFF_DIR)/deposit.log; \
	[ $$status -eq 0 ] || exit 1; \
	$(SIGNOFF) run signoff/greywacke-eco5.toml -j 4 $(ECO_RECORD) --out $(SIGNOFF_DIR)/greywacke-eco5 || status=1; \
	$(MAKE) -k release-checks eco5-own-checks || status=1; \
	exit $$status

# The tops of releases 1.1 and 1.2 side by side (run 111 peaked at 43.6 GB of 47), then those
# of releases 1.3, 1.4 and 1.5, after the partition's run in build/signoff/deposit, which their
# levels checks read.
.PHONY: signoff-releases
signoff-releases: deposit-gds deposit-abstract-routed greywacke-gds eco-sources eco-synth eco-gds \
		eco2-sources eco2-synth eco2-gds eco3-sources eco3-synth eco3-gds eco4-sources eco4-synth eco4-gds
	@mkdir -p $(SIGNOFF_DIR); status=0; \
	$(SIGNOFF) run signoff/greywacke.toml -j 4 --out $(SIGNOFF_DIR)/greywacke > $(SIGNOFF_DIR)/greywacke.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/greywacke-eco1.toml -j 4 --out $(SIGNOFF_DIR)/greywacke-eco1 > $(SIGNOFF_DIR)/greywacke-eco1.log 2>&1 & eco=$$!; \
	wait $$top || status=1; cat $(SIGNOFF_DIR)/greywacke.log; \
	wait $$eco || status=1; cat $(SIGNOFF_DIR)/greywacke-eco1.log; \
	$(SIGNOFF) run signoff/greywacke-eco2.toml -j 4 --out $(SIGNOFF_DIR)/greywacke-eco2 || status=1; \
	$(SIGNOFF) run signoff/greywacke-eco3.toml -j 4 --out $(SIGNOFF_DIR)/greywacke-eco3 || status=1; \
	$(SIGNOFF) run signoff/greywacke-eco4.toml -j 4 --out $(SIGNOFF_DIR)/greywacke-eco4 || status=1; \
	$(MAKE) -k own-checks eco-own-checks eco2-own-checks eco3-own-checks eco4-own-checks || status=1; \
	exit $$status

# The IR split of release 1.1's top reads that top's sign-off report, which only make
# signoff-releases writes, so make signoff runs the other checks alone (release-checks).
.PHONY: release-checks
release-checks: fourstate latency deposit-scan greywacke-scan flat-timing clock-layers layout-figures greywacke-sources-check

own-checks: release-checks
	python3 scripts/ir_split.py $(SIGNOFF_DIR)/deposit/report.json $(SIGNOFF_DIR)/greywacke/report.json
