include = "signoff/derrick_mhx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/derrick_mhx/base/1_2_yosys.v"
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

# drivers and loads of the port groups, as the specification derives them
[[timing.port]]
name = ["p0_*", "p1_*"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "aclk_en"
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_n", "axi_aresetn"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"
