include = "signoff/dir_slice.limits.toml"
design = "designs/dir_slice.json"

# the final database and GDS by default; -D stage=11_route -D gds=11_route judges the routed slice
# ahead of the ECO stage
[vars]
stage = "12_eco"
gds = "dir_slice"

[files]
synth = "build/dir_slice/1_synth.v"
odb = "build/dir_slice/$stage.odb"
gds = "build/dir_slice/$gds.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice.shift.sdc"]

# port budget: the spine takes 60% of each period on both sides of a slice port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# each port group's shortest part of the spine at FF and its longest at SS, from the bus plan's
# slice port budget; shift keeps the functional minimum
[[timing.port]]
name = ["req_valid", "req_data"]
modes = ["func"]
input_ns = [-0.05, 0.6]

[[timing.port]]
name = ["req_valid", "req_data"]
modes = ["shift"]
input_ns = [-0.05, 6.0]

[[timing.port]]
name = "rsp_credit"
modes = ["func"]
input_ns = [-0.04, 0.6]

[[timing.port]]
name = "rsp_credit"
modes = ["shift"]
input_ns = [-0.04, 6.0]

[[timing.port]]
name = "inv_credit"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "inv_credit"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ack_valid", "ack_data"]
modes = ["func"]
input_ns = [-0.02, 0.75]

[[timing.port]]
name = ["ack_valid", "ack_data"]
modes = ["shift"]
input_ns = [-0.02, 6.0]

[[timing.port]]
name = ["cfg_valid", "cfg_data"]
modes = ["func"]
input_ns = [-0.02, 0.6]

[[timing.port]]
name = ["cfg_valid", "cfg_data"]
modes = ["shift"]
input_ns = [-0.02, 6.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.04, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.04, 6.0]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "req_credit"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "req_credit"
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["rsp_valid", "rsp_data"]
modes = ["func"]
output_ns = [-0.04, 0.75]

[[timing.port]]
name = ["rsp_valid", "rsp_data"]
modes = ["shift"]
output_ns = [-0.04, 6.0]

[[timing.port]]
name = ["inv_valid", "inv_data"]
modes = ["func"]
output_ns = [-0.02, 0.8]

[[timing.port]]
name = ["inv_valid", "inv_data"]
modes = ["shift"]
output_ns = [-0.02, 6.0]

[[timing.port]]
name = ["err_ack", "err_corrected", "err_uncorrectable", "err_log"]
modes = ["func"]
output_ns = [-0.02, 0.65]

[[timing.port]]
name = ["err_ack", "err_corrected", "err_uncorrectable", "err_log"]
modes = ["shift"]
output_ns = [-0.02, 6.0]

[[timing.port]]
name = ["init_done", "inject_armed"]
modes = ["func"]
output_ns = [-0.02, 0.65]

[[timing.port]]
name = ["init_done", "inject_armed"]
modes = ["shift"]
output_ns = [-0.02, 6.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains after synthesis, and the RTL ties scan_out low until then"

[[allow]]
what = "constant_output"
names = ["inv_data[3]", "inv_data[4]"]
reason = "the top two bits of the five-bit recall entry field stay zero, because RECALL_ENTRIES is 8"

[[allow]]
what = "constant_output"
names = ["rsp_data[29]"]
reason = "status bit 2 of a response is zero by the interface's response format"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic; the port is kept so that every level has the plan's test ports"
