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

FLOW_COMMON := flow/open.tcl flow/settings/kit.tcl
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
		$$(wildcard flow/$1_*.tcl) flow/taps.tcl flow/scan_swap.tcl $(REGFILE_LIB) $$($1_BLOCK_LIBS) $$($1_BLOCK_LEFS),$(PNR_VERSION))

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
CORNERS_COMMON := flow/open_corners.tcl flow/reports.tcl flow/settings/kit.tcl
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register file has no layout in the kit and stays a black box in the GDS.
GDS_ALLOW_EMPTY := fake.*

.PHONY: deposit-cts deposit-route deposit-gds
deposit-cts: $(BUILD)/deposit/cts.odb
deposit-route: $(BUILD)/deposit/final.odb
deposit-gds: $(BUILD)/deposit/final.gds

$(BUILD)/deposit/cts.hash: $(BUILD)/deposit/place.odb FORCE
	$(call stamp,$@,$(BUILD)/deposit/place.odb $(CONSTRAINTS) $(CORNERS_COMMON) flow/settings/deposit.tcl flow/cts.tcl \
		$(REGFILE_LIB),$(PNR_VERSION))

$(BUILD)/deposit/cts.odb: $(BUILD)/deposit/cts.hash
	LEVEL=deposit RESULTS=$(BUILD)/deposit PLACED=$(BUILD)/deposit/place.odb SDC=$(deposit_SDC) BLOCK_LIBS= BLOCK_LEFS= \
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/deposit/cts.log 2>&1 || { tail -20 $(BUILD)/deposit/cts.log; exit 1; }
	@cat $(BUILD)/deposit/cts_summary.txt

$(BUILD)/deposit/route.hash: $(BUILD)/deposit/cts.odb FORCE
	$(call stamp,$@,$(BUILD)/deposit/cts.odb $(CONSTRAINTS) $(CORNERS_COMMON) flow/settings/deposit.tcl flow/route.tcl \
		$(REGFILE_LIB),$(PNR_VERSION))

$(BUILD)/deposit/final.odb: $(BUILD)/deposit/route.hash
	LEVEL=deposit RESULTS=$(BUILD)/deposit CLOCKED=$(BUILD)/deposit/cts.odb SDC=$(deposit_SDC) BLOCK_LIBS= BLOCK_LEFS= \
	$(PNR_RUN) flow/route.tcl > $(BUILD)/deposit/route.log 2>&1 || { tail -20 $(BUILD)/deposit/route.log; exit 1; }
	@cat $(BUILD)/deposit/route_summary.txt

$(BUILD)/deposit/final.def: $(BUILD)/deposit/final.odb

$(BUILD)/deposit/gds.hash: $(BUILD)/deposit/final.odb FORCE
	$(call stamp,$@,$(BUILD)/deposit/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS),$(STREAM_VERSION) $(GDS_ALLOW_EMPTY))

$(BUILD)/deposit/final.gds: $(BUILD)/deposit/gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(STREAM_RUN) flow/gds.py -rd def_file=$(BUILD)/deposit/final.def -rd gds_file=$@ \
		-rd top=deposit -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(BUILD)/deposit/gds.log 2>&1 || { tail -20 $(BUILD)/deposit/gds.log; exit 1; }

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

include tools/equivalence/equivalence.mk

FORCE:

# PICTURES FOR THE RUN RECORDS
# Small copies of each level's placed picture, for runs/ and the README.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level)_placed.png)
	for level in $(LEVELS); do \
		$(IMAGE_SHRINK) $(BUILD)/$$level/$${level}_placed.png runs/$${level}_placed.png; \
	done

# CONTINUOUS INTEGRATION
# The README's test command: the bench at both levels, the partition through
# placement with the flow's own checks, equivalence of its netlist, the constraints at every
# level before routing, the floorplan check and the project's own short checks. Each sign-off
# run gets a folder of its own, because a run empties its folder. Mutants and coverage join
# once every run of the bench passes, because both need every run to pass unchanged.
CI := $(BUILD)/ci
SIGNOFF := signoff
.PHONY: ci ci-function ci-flow ci-early ci-own

ci: tools-check ci-function ci-flow ci-early ci-own

ci-function:
	$(SIGNOFF) run signoff/deposit.toml --only lock,design,bench -j 4 --out $(CI)/deposit-function
	$(SIGNOFF) run signoff/greywacke.toml --only lock,design,bench -j 4 --out $(CI)/greywacke-function

ci-flow: deposit-place deposit-check deposit-equivalence deposit-abstract greywacke-synth

ci-early: ci-flow
	$(SIGNOFF) run signoff/deposit.toml --early $(BUILD)/deposit/place.def -j 4 --out $(CI)/deposit-early
	$(SIGNOFF) run signoff/greywacke.toml --early $(BUILD)/greywacke/synth.v -j 4 --out $(CI)/greywacke-early

# The project's own short checks: four-state start, latency, and scan shift on the placed partition.
ci-own: ci-flow
	$(MAKE) fourstate latency deposit-scan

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
