# EQUIVALENCE OF THE PLACED NETLIST
# The netlist of the partition after global placement and scan stitching is proved against the
# RTL, in functional mode (scan_en held at 0), without the scan outputs that the RTL ties low.
# The checker refuses inputs behind a symbolic link or in its working folder, so the job runs
# in the real build folder with its inputs one folder below.
EQ_LIBERTY = $(shell tclsh tools/equivalence/liberty.tcl)

.PHONY: deposit-equivalence
deposit-equivalence: $(BUILD)/deposit/place.odb
	$(eval EQ_DIR := $(realpath $(BUILD))/deposit/eqcheck)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top deposit $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out -o $(EQ_DIR)/in/ref.v \
		--findings $(EQ_DIR)/in/ref.findings $(abspath $(deposit_RTL)) 2> $(EQ_DIR)/ref.log
	tclsh tools/equivalence/drop_port.tcl $(BUILD)/deposit/gplace.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(BUILD)/deposit/stages $(EQ_DIR)/in/
	sed -e 's/@TOP@/deposit/' -e 's/@THREADS@/$(THREADS)/' -e "s#@LIBERTY@#$(foreach lib,$(EQ_LIBERTY),'$(lib)',)#" -e 's/,\]/]/' \
		tools/equivalence/job.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -1 eqcheck.log; exit $$status
