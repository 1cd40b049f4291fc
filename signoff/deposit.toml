include = "signoff/deposit.limits.toml"
design = "designs/deposit.json"

[vars]
platform = "$FLOW_HOME/platforms/asap7"

[files]
synth = "build/deposit/synth.v"
def = "build/deposit/final.def"
gds = "build/deposit/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/deposit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deposit_shift.sdc"]

# PORT BUDGETS
# Every partition port has a register on both sides of the boundary. The partition keeps 40%
# of the period on each side, so both delays are 60% of it.
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# REGISTER FILE
# The kit gives the macro a typical view only, so every role reads it. The typical one is the
# run-time copy without the view's placeholder power groups, so that power counts each macro
# at the specification's 1.8 mW alone.
[[macro]]
name = "fakeregfile_128x64"
lef = "$platform/lef/fakeregfile_128x64.lef"
lib = { slow = "$platform/lib/NLDM/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "$platform/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/common/fakeregfile_128x64_model.sv"]

# TEST PORTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test_mode to bypass, and the port keeps the LEF equal to the RTL"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched by placement"
