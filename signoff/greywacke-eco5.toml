# ECO 5 on release 1.5: every clock-path pin within the constraints' transition limit on clock
# paths. The RTL, bench and design are release 1.5's (ECO 4's). The functional constraints are
# ECO 2's, with the skew budget between the clk and axi_clk pins. The bump sources are those
# of release 1.1's routed DEF, which no ECO changes.
include = ["signoff/greywacke.limits.toml", "signoff/greywacke.sources.toml"]
name = "greywacke-eco5"
design = "designs/greywacke-eco4.json"
patience = 4

[vars]
platform = "$FLOW_HOME/platforms/asap7"
# The routed partition's views. A run before the partition is routed, such as the early one
# in CI, names the placed partition's folder by -D deposit_views=build/deposit.
deposit_views = "build/deposit/routed"

# Release 1.5's RTL synthesized is the reference for equivalence, and the layout is release
# 1.5's routed top after the ECO stage.
[files]
synth = "build/eco4/synth/synth.v"
def = "build/eco5/greywacke/final.def"
gds = "build/eco5/greywacke/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eco2/greywacke_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greywacke_shift.sdc"]

# PORT BUDGETS
# The ingress, drain and AXI4-Lite budgets stand in the limits. The scan ports, and every port
# in shift, get half the period of their clock.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$platform/lef/fakeregfile_128x64.lef"
lib = { slow = "$platform/lib/NLDM/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "$platform/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/common/fakeregfile_128x64_model.sv"]

# Each corner's view is written in a session of its own.
[[macro]]
name = "deposit"
lef = "$deposit_views/deposit.lef"
gds = "build/deposit/final.gds"
lib = { slow = "$deposit_views/deposit_ss.lib", typical = "$deposit_views/deposit_tt.lib", fast = "$deposit_views/deposit_ff.lib" }

# UNREAD PORTS AND CONSTANT OUTPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register block ignores AXI4-Lite protection, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "no register has a field in bits 30 to 27, and writes to unlisted fields are ignored"

[[allow]]
what = "unread_input"
names = ["in_data[0]", "in_data[32]", "in_data[64]"]
reason = "the lowest fraction bit of each position is used on neither level: the coarse fraction is bits 11:2 and the fine fraction bits 10:1"

[[allow]]
what = "unread_input"
names = ["in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]"]
reason = "tag bits 6:0 are ignored, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR, whose low bit is 0, as the interface specification states"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched by placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets straight into their domains"

# ECO 5
# The edited top against release 1.5's final layout. Fill is not counted among its cells.
[frozen]
start = "build/eco4/greywacke/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the clock tree, netlist and placement change by design: the ECO swaps clock cells to the lowest threshold voltage and larger sizes, moves the clock gates that grew where no free sites were beside them, adds a level of buffers under five roots and hold cells; base_layers changes where the new and larger cells take the place of fill"

# The stage's cells in run 121: 15 level buffers under five roots and 37 hold cells added; 80
# clock cells to the lowest threshold voltage or a larger size and 5 hold-path cells resized;
# two of the clock gates that grew moved (one to free sites nearby, one a site to the left),
# and one more cell.
[[goal]]
figure = "cells_added"
max = 52

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "cells_resized"
max = 85

# The nets of the new and changed cells, and the neighbours whose wires the router moved to
# clear its markers: 1,265 nets in run 121.
[[goal]]
figure = "nets_rerouted"
max = 1300
