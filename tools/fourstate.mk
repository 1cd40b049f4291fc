# FOUR-STATE CHECK
# The top's RTL runs from X through both resets and 400 idle cycles, and every ready, valid,
# first and last port must stay 0 or 1. FOURSTATE_EDIT names a sed script that is applied to
# the copy of the RTL first, such as a case in tests/cases/ that takes a reset away.
FOURSTATE_DIR = build/checks/fourstate
FOURSTATE_RTL = $(filter-out %_model.sv,$(sort $(wildcard rtl/common/*.sv rtl/deposit/*.sv rtl/top/*.sv)))
FOURSTATE_MODELS = rtl/common/fakeregfile_128x64_model.sv tests/icg_cell_model.sv
FOURSTATE_EDIT ?=

.PHONY: fourstate
fourstate:
	@rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)/rtl
	@cp $(FOURSTATE_RTL) $(FOURSTATE_DIR)/rtl/
	@if [ -n "$(FOURSTATE_EDIT)" ]; then \
		for file in $(FOURSTATE_DIR)/rtl/*.sv; do \
			sed -f $(FOURSTATE_EDIT) $$file > $$file.edit; \
			cmp -s $$file $$file.edit || echo "fourstate: $(FOURSTATE_EDIT) changes $$(basename $$file)"; \
			mv $$file.edit $$file; \
		done; \
	fi
	@ls $(FOURSTATE_DIR)/rtl/*.sv $(FOURSTATE_MODELS) tests/four_state_tb.sv > $(FOURSTATE_DIR)/files.f
	@$(SIMULATOR) sim -f $(FOURSTATE_DIR)/files.f --top four_state_tb --timescale 1ns/1ps --seed 1 \
		--threads 4 --build-threads 4 > $(FOURSTATE_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -h "^NOTE" $(FOURSTATE_DIR)/sim.log | head -5; \
	grep -h -o "FOURSTATE [A-Z]*.*" $(FOURSTATE_DIR)/sim.log || { tail -20 $(FOURSTATE_DIR)/sim.log; echo "FOURSTATE FAIL: no verdict"; }; \
	[ $$status -eq 0 ] && grep -q "FOURSTATE PASS" $(FOURSTATE_DIR)/sim.log
