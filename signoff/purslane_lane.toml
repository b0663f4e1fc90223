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
