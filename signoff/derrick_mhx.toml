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

# The crossbar's check lanes (2 and 3 of each port's four) take their operation from the checker, which fixes
# it: done-write on the write lane, done-read on the read lane (specification, Completion pipeline), codes 2 and 3.
# The queue flops of the operation bits that hold 1 load a constant and synthesis removes them; the RTL keeps them
# as free state, so the banks' read_op registers behind them rest on the random runs. In the queue, an entry is 31
# bits with op[1] at bit 30 and op[0] at bit 29, and a lane's six entries take 186.
[[retimed]]
registers = [
  "u_golden.u_xbar.queue[402]", "u_golden.u_xbar.queue[433]", "u_golden.u_xbar.queue[464]", "u_golden.u_xbar.queue[495]",
  "u_golden.u_xbar.queue[526]", "u_golden.u_xbar.queue[557]", "u_golden.u_xbar.queue[587]", "u_golden.u_xbar.queue[588]",
  "u_golden.u_xbar.queue[618]", "u_golden.u_xbar.queue[619]", "u_golden.u_xbar.queue[649]", "u_golden.u_xbar.queue[650]",
  "u_golden.u_xbar.queue[680]", "u_golden.u_xbar.queue[681]", "u_golden.u_xbar.queue[711]", "u_golden.u_xbar.queue[712]",
  "u_golden.u_xbar.queue[742]", "u_golden.u_xbar.queue[743]", "u_golden.u_xbar.queue[1146]", "u_golden.u_xbar.queue[1177]",
  "u_golden.u_xbar.queue[1208]", "u_golden.u_xbar.queue[1239]", "u_golden.u_xbar.queue[1270]", "u_golden.u_xbar.queue[1301]",
  "u_golden.u_xbar.queue[1331]", "u_golden.u_xbar.queue[1332]", "u_golden.u_xbar.queue[1362]", "u_golden.u_xbar.queue[1363]",
  "u_golden.u_xbar.queue[1393]", "u_golden.u_xbar.queue[1394]", "u_golden.u_xbar.queue[1424]", "u_golden.u_xbar.queue[1425]",
  "u_golden.u_xbar.queue[1455]", "u_golden.u_xbar.queue[1456]", "u_golden.u_xbar.queue[1486]", "u_golden.u_xbar.queue[1487]",
]
reason = "synthesis removes the constant-1 operation bits of the check lanes' queue entries (lanes 2, 3, 6, 7)"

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
name = ["rst_n", "axi_aresetn"]
driver = "BUFx4_ASAP7_75t_R"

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

# the two reset synchronizers (specification, Resets); in shift mode scan owns the flops
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "core reset: sampled by a two-stage synchronizer on clk, since every flop resets synchronously"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_axi_reset_sync.first_stage"]
modes = ["func"]
reason = "AXI reset: sampled by a two-stage synchronizer on aclk, the gated branch of clk, since every flop resets synchronously"
