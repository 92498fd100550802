# the ECO revision's own budgets come first, so that they bind ahead of the
# locked base limits; the bump plan is the base's, whose grid the ECO keeps
include = ["signoff/rockwood_eco.limits.toml", "signoff/rockwood.limits.toml", "build/rockwood/power_sources.toml"]
design = "designs/rockwood.json"

# the layout holds six routed slices, whose GDS the layout checks read in full
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/rockwood_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rockwood_eco_shift.sdc"]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# test ports; the scan enable is static in functional operation, and scan data moves only in shift
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 10]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 10]

# scan shift at 100 MHz
[[timing.port]]
name = ["rx*", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "scan_in*"]
modes = ["shift"]
input_pct = [0, 42]

[[timing.port]]
name = ["tx*", "reg_ack", "reg_rdata*", "scan_out*"]
modes = ["shift"]
output_pct = [0, 42]

# the register file inside the slices has a typical view only
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "port_slice"
lef = "build/port_slice/views/port_slice.lef"
gds = "build/port_slice/final.gds"
lib = { slow = "build/port_slice/views/port_slice_slow.lib", typical = "build/port_slice/views/port_slice_typical.lib", fast = "build/port_slice/views/port_slice_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and synchronized in the domain that it resets, and rst_n in the register domain too"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode takes the reset pins past their synchronizers, and the tester holds them through the shift"

# register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_hub.request_toggle", "u_hub.ack_toggle", "u_hub.reg_cross_rst_q"]
reason = "request and acknowledge cross as toggles, and the register side's crossing reset as a level, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_hub.hold_we", "u_hub.hold_addr", "u_hub.hold_wdata", "u_hub.read_hold"]
reason = "held stable from the toggle that they travel with until that toggle has crossed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[24]", "scan_in[25]", "scan_out[24]", "scan_out[25]"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan, and its two chains are stitched by place after the first placement"

# the routed base that the ECO patches; port 5's pins move and its receive port buffers go, so pins, their
# order and the placement are not kept
[frozen]
start = "build/rockwood/final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the ECO moves port 5's pins, replaces its base receive port buffers by new port buffers and repeaters, adds those on its transmit nets and sizes its transmit port buffers to SLVT, and leaves the clock tree, the logic and the outline as they are"

[files]
synth = "build/rockwood/synth.v"
def = "build/rockwood_eco/final.def"
gds = "build/rockwood_eco/final.gds"
