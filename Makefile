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
# level before routing, and the floorplan check. Each sign-off run gets a folder of its own,
# because a run empties its folder. Mutants join once every run of the bench passes, because
# the check needs them all to pass with no mutant on.
CI := $(BUILD)/ci
SIGNOFF := signoff
.PHONY: ci ci-function ci-flow ci-early

ci: tools-check ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/deposit.toml --only lock,design,bench -j 4 --out $(CI)/deposit-function
	$(SIGNOFF) run signoff/greywacke.toml --only lock,design,bench -j 4 --out $(CI)/greywacke-function

ci-flow: deposit-place deposit-check deposit-equivalence deposit-abstract greywacke-synth

ci-early: ci-flow
	$(SIGNOFF) run signoff/deposit.toml --early $(BUILD)/deposit/place.def -j 4 --out $(CI)/deposit-early
	$(SIGNOFF) run signoff/greywacke.toml --early $(BUILD)/greywacke/synth.v -j 4 --out $(CI)/greywacke-early
