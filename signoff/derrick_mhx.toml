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
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "axi_aresetn"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

# ports that the specification fixes (Derrick-MHX interface: AXI4-Lite slave, M2S header, S2M header)
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "write and read responses are always OKAY (interface, AXI4-Lite slave)"

[[allow]]
what = "constant_output"
names = ["p0_m2s_hdr[23]", "p1_m2s_hdr[23]"]
reason = "the top bit of the header's host field is fixed per port: hosts 0 to 3 issue on port 0 and hosts 4 to 7 on port 1"

[[allow]]
what = "unread_input"
names = ["p0_s2m_hdr[22]", "p1_s2m_hdr[22]"]
reason = "the low bit of dev_load is not read: a value of 2 or 3 counts in DEVLOAD, so only the top bit decides"

# the two reset synchronizers (specification, Resets), in both modes, since scan_en is no constant in shift
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func", "shift"]
reason = "core reset: sampled by a two-stage synchronizer on clk, since every flop resets synchronously; shift mode's capture cycles use it as func does"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_axi_reset_sync.first_stage"]
modes = ["func", "shift"]
reason = "AXI reset: sampled by a two-stage synchronizer on aclk, the gated branch of clk, since every flop resets synchronously; shift mode's capture cycles use it as func does"
