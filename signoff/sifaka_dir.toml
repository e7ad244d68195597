include = ["signoff/sifaka_dir.limits.toml", "signoff/sifaka_dir.sources.toml"]
design = "designs/sifaka_dir.json"

[files]
synth = "build/sifaka_dir/1_synth.v"
odb = "build/sifaka_dir/10_final.odb"
gds = "build/sifaka_dir/sifaka_dir.gds"

[[mode]]
name = "func"
sdc = ["constraints/sifaka_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sifaka_dir.shift.sdc"]

# test ports get the core ports' budget in functional mode, and every port 40% of the shift period
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[macro]]
name = "dir_slice"
lef = "build/dir_slice/views/dir_slice.lef"
gds = "build/dir_slice/dir_slice.gds"
lib = { slow = "build/dir_slice/views/dir_slice_SS.lib", typical = "build/dir_slice/views/dir_slice_TT.lib", fast = "build/dir_slice/views/dir_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains after synthesis, and the RTL ties scan_out low until then"

[[coverage.exclude]]
module = "dir_apb"
text = ["if (psel && penable) begin"]
reason = "the response state is entered only with an access phase present, because an APB requester follows the setup phase with the access phase and holds it until pready, so the branch without it is never taken"
