# Sequencer sign-off

include = "signoff/cqe_seq.limits.toml"
design = "designs/cqe_seq.json"

[files]
synth = "build/flow/cqe_seq/results/asap7/cqe_seq/base/1_2_yosys.v"
odb = "build/flow/cqe_seq/results/asap7/cqe_seq/base/6_final.odb"
gds = "build/flow/cqe_seq/results/asap7/cqe_seq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqe_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqe_seq.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Only in the rest of the RTL, which the bench simulates around this level
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties the scan outputs low"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in", "ring_out", "scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [-0.050, 4.0]
output_ns = [-0.050, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Slice ports, wack_* and cqe_* alike: the top's 0.640 and 0.590 ns leave at least 0.301 ns of top wiring inside 0.941.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.050, 0.941]
output_ns = [-0.050, 0.941]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the port, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "asynchronous resets at the port; the synchronizers are left out of the scan chains"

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
