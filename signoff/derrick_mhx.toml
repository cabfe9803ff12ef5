include = "signoff/derrick_mhx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/derrick_mhx/base/1_synth.v"
odb = "build/flow/results/asap7/derrick_mhx/base/6_final.odb"
gds = "build/flow/results/asap7/derrick_mhx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/derrick_mhx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/derrick_mhx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
