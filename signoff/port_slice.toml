include = "signoff/port_slice.limits.toml"
design = "designs/port_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/port_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_slice_shift.sdc"]

# port budgets, as shares of the period from the mean clock arrival
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# the top keeps part of its share for the route of port 5
[[timing.port]]
name = ["rx_*"]
input_pct = [0, 72]

[[timing.port]]
name = ["tx_*"]
output_pct = [0, 70]

[[timing.port]]
name = ["sw_in_*", "cal_*", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "scan_in*"]
input_pct = [0, 70]

[[timing.port]]
name = ["sw_out_*", "cfg_ack", "cfg_rdata*", "scan_out*"]
output_pct = [0, 70]

# the reset and the scan enable reach every register, so the top drives them from beside the slice
[[timing.port]]
name = ["rst"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0, 50]

# the register file has a typical view only
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched by place after the first placement"

[files]
synth = "build/port_slice/synth.v"
def = "build/port_slice/final.def"
gds = "build/port_slice/final.gds"
