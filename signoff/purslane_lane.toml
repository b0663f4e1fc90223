include = "signoff/purslane_lane.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/purslane_lane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/purslane_lane/base/6_final.odb"
gds = "build/flow/results/asap7/purslane_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in unread; the flow swaps in scan flops and stitches the chains after the floorplan"

# drivers and loads, as the SDC sets them
[[timing.port]]
name = ["dac_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
