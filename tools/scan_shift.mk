# SCAN SHIFT SIMULATION
# The stitched netlist of a placed level shifts a pseudo-random pattern through every chain,
# in shift mode at 5 ns, on run-time copies of the kit's cell models renamed for the LVT and
# SLVT cells. Chain lengths and inversions are traced from a copy of the netlist and held to
# the scan lines of the placement log. SCAN_EDIT names a sed script that is applied to the
# simulated copy after the trace, such as a case in tests/cases/ that cuts a chain.
SCAN_DIR = build/checks/scan
SCAN_EDIT ?=

$(SCAN_DIR)/cells.f:
	@mkdir -p $(SCAN_DIR)/cells
	@for vt in L SL; do \
		for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCAN_DIR)/cells/$${vt}_$$(basename $$file); \
		done; \
	done
	@ls $(SCAN_DIR)/cells/*.v > $@

# The kit's models carry no delays, so they run without their specify blocks.
# Arguments: the level, its hardened blocks, the testbench's define. SCAN_NETLIST_LEVEL and
# SCAN_LOG_LEVEL name another netlist of the level, such as an ECO's, and the scan lines that
# its chains must match.
define scan_rules
SCAN_NETLIST_$1 ?= build/$1/place.v
SCAN_LOG_$1 ?= build/$1/place.log
.PHONY: $1-scan
$1-scan: $(SCAN_DIR)/cells.f
	@test -f $$(SCAN_NETLIST_$1) || { echo "SCAN FAIL: no $$(SCAN_NETLIST_$1), which make $1-place writes"; exit 1; }
	@rm -rf $(SCAN_DIR)/$1 && mkdir -p $(SCAN_DIR)/$1
	@cp $$(SCAN_NETLIST_$1) $(SCAN_DIR)/$1/traced.v
	@for block in $2; do cp build/$$$$block/place.v $(SCAN_DIR)/$1/$$$$block.v; done
	@python3 tests/scan_chains.py $(SCAN_DIR)/$1/traced.v --top $1 $(foreach block,$2,--block $(block)=$(SCAN_DIR)/$1/$(block).v) \
		--log $$(SCAN_LOG_$1) --out $(SCAN_DIR)/$1/chains.args > $(SCAN_DIR)/$1/chains.txt
	@sed -f $(or $(SCAN_EDIT),/dev/null) $(SCAN_DIR)/$1/traced.v > $(SCAN_DIR)/$1/simulated.v
	@if [ -n "$(SCAN_EDIT)" ]; then \
		cmp -s $(SCAN_DIR)/$1/traced.v $(SCAN_DIR)/$1/simulated.v && echo "$1-scan: $(SCAN_EDIT) changes nothing" \
			|| echo "$1-scan: $(SCAN_EDIT) edits the netlist"; \
	fi
	@$(SIMULATOR) sim -f $(SCAN_DIR)/cells.f rtl/common/fakeregfile_128x64_model.sv \
		$(foreach block,$2,$(SCAN_DIR)/$1/$(block).v) $(SCAN_DIR)/$1/simulated.v tests/scan_shift_tb.sv \
		--top scan_shift_tb -nospecify $3 --threads 4 --build-threads 4 $$$$(cat $(SCAN_DIR)/$1/chains.args) \
		> $(SCAN_DIR)/$1/sim.log 2>&1; \
	status=$$$$?; \
	grep -h "wrong samples" $(SCAN_DIR)/$1/sim.log | head -5; \
	grep -h -o "SCAN [A-Z]*:.*" $(SCAN_DIR)/$1/sim.log || { tail -20 $(SCAN_DIR)/$1/sim.log; echo "SCAN FAIL: no verdict"; }; \
	[ $$$$status -eq 0 ] && grep -q "SCAN PASS" $(SCAN_DIR)/$1/sim.log
endef
$(eval $(call scan_rules,deposit,,))
$(eval $(call scan_rules,greywacke,deposit,-DSCAN_GREYWACKE))
