include = ["signoff/sifaka_dir.limits.toml", "signoff/sifaka_dir.sources.toml"]
design = "designs/sifaka_dir.json"

# the final database and GDS of both levels by default; -D stage=8_route -D gds=8_route judges the
# routed top ahead of its ECO stage, and -D slice_views=route_views -D slice_gds=11_route the routed
# slice ahead of its own
[vars]
stage = "10_final"
gds = "sifaka_dir"
slice_views = "views"
slice_gds = "dir_slice"

[files]
synth = "build/sifaka_dir/1_synth.v"
odb = "build/sifaka_dir/$stage.odb"
gds = "build/sifaka_dir/$gds.gds"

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
lef = "build/dir_slice/$slice_views/dir_slice.lef"
gds = "build/dir_slice/$slice_gds.gds"
lib = { slow = "build/dir_slice/$slice_views/dir_slice_SS.lib", typical = "build/dir_slice/$slice_views/dir_slice_TT.lib", fast = "build/dir_slice/$slice_views/dir_slice_FF.lib" }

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

[[allow]]
what = "constant_output"
names = ["inv_data[99]", "inv_data[100]"]
reason = "the top two bits of the five-bit recall entry field stay zero, because RECALL_ENTRIES is 8 and the spine does not store the bits that the slices tie low"

[[allow]]
what = "constant_output"
names = ["rsp_data[22]"]
reason = "status bit 2 of a response is zero by the response format, and the spine does not store it"

[[allow]]
what = "constant_output"
names = ["rsp_data[89]", "rsp_data[90]", "rsp_data[91]", "rsp_data[92]", "rsp_data[93]", "rsp_data[94]", "rsp_data[95]"]
reason = "response bits 95 to 89 are reserved and driven as zero by the response format"

[[allow]]
what = "unread_input"
names = ["pwdata[3]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "INJECT uses write data bits 2 to 0 and 17 to 4 only, and its unused bits are ignored on write by the APB register map"

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_reset_sync*"]
reason = "rst_n is the d input of the core reset synchronizer at the south end and reaches nothing else. The synchronizer's second stage feeds only registers of clk, which carry the core reset north to the mid station and the north end and give every station a copy that equals rst_n as sampled four edges before"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_spine.u_apb.u_reset_sync*"]
reason = "presetn is the synchronous clear of both stages of the APB reset synchronizer, so the APB reset is asserted at the next pclk edge and released two edges after presetn rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb.u_crossing.request_q", "u_spine.u_apb.u_crossing.acknowledge_q", "u_spine.u_apb.u_crossing.ready_q"]
reason = "the request and acknowledge of the four-phase APB handshake and the core's ready level each enter a two-stage dir_sync in the other domain. The request and acknowledge synchronizers are cleared by their domain's synchronized reset. The ready synchronizer has no clear, because an APB reset alone leaves the core ready and the first access after it must pass"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb.u_crossing.payload"]
reason = "the request word is loaded at the pclk edge that raises the request and held until the acknowledge has fallen again, and the core takes it only in the cycle in which the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb.u_crossing.answer_q"]
reason = "the answer is loaded at the clk edge that raises the acknowledge and held until the next request arrives, and the APB side copies it into reply only when the synchronized acknowledge rises"

# scan ports, quiet in functional operation
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
reason = "a slice's scan inputs reach only the scan inputs of its chains' first flops, which take them only while scan_en is high, and scan_en is low in functional operation"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_spine.u_apb.*"]
to = ["scan_out"]
reason = "the pclk chain ends on a scan_out port whose delays count from clk, and scan_out carries chain data only in scan shift, so nothing samples it in functional operation"
