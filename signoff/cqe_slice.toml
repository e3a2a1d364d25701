# Tracker slice sign-off

include = "signoff/cqe_slice.limits.toml"
design = "designs/cqe_slice.json"

[files]
synth = "build/flow/cqe_slice/results/asap7/cqe_slice/base/1_2_yosys.v"
odb = "build/flow/cqe_slice/results/asap7/cqe_slice/base/6_final.odb"
gds = "build/flow/cqe_slice/results/asap7/cqe_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqe_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Only in the rest of the RTL, which the bench simulates around this level
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Descriptor bits that the slice does not read: the reserved fields and conn[1:0], which only select the slice
[[allow]]
what = "unread_input"
names = [
  "in_data[8]", "in_data[9]", "in_data[30]", "in_data[31]", "in_data[52]", "in_data[53]", "in_data[54]",
  "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]",
  "in_data[62]", "in_data[63]", "in_data[84]", "in_data[85]", "in_data[86]", "in_data[87]", "in_data[88]",
  "in_data[89]", "in_data[90]", "in_data[91]", "in_data[92]", "in_data[93]", "in_data[94]", "in_data[95]",
]
reason = "reserved descriptor fields [31:30], [63:52] and [95:84], and conn[1:0] in [9:8], which the distributor has already used to pick this slice"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties the scan outputs low"

# Scan shift: every port, half the shift period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Ring ports and chain 3 on ring_clk: 80% of 5 ns outside, 50 ps of hold skew each way.
[[timing.port]]
name = ["ring_in", "ring_out", "scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [-0.050, 4.0]
output_ns = [-0.050, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port on clk: 80% of 1.176 ns outside; hold counts from the mean edge, since the top's wiring carries the skew.
# rst_n, ring_rst_n and slice_id are bounded by set_max_delay and not held to it; clk and ring_clk need the driver only.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Resets: synchronized in the slice, for assertion and release.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the port, each into a two-flop synchronizer of its own domain"

# Shift has an entry of its own. It passes as a synchroniser on the RTL as it stands; if scan
# insertion puts a mux ahead of a first stage, change this entry to scheme = "other" with its reason.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "asynchronous resets at the port; the synchronizers are left out of the scan chains"

# Slice number: tied at the top, read by the ring node in the ring_clk domain.
[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to the slice number at the top and never changes"

# Ring node handshake (names as in rtl/cqe_ring_node.sv).
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "ring node request, ring_clk to clk, into the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge"]
reason = "ring node acknowledge, clk to ring_clk, into the two-flop synchronizer u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_down"]
reason = "core reset state for the core-in-reset answer, clk to ring_clk, into the two-flop synchronizer u_core_down_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.frame_body"]
reason = "access direction, address and write data, held in the ring domain while the request is up and taken on a fresh synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_data", "u_ring_node.answer_status"]
reason = "read data and status, held in the core domain and taken in the ring domain on the synchronized acknowledge"
