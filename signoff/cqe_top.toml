# Top sign-off

include = "signoff/cqe_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/cqe_top/results/asap7/cqe_top/base/1_2_yosys.v"
odb = "build/flow/cqe_top/results/asap7/cqe_top/base/6_final.odb"
gds = "build/flow/cqe_top/results/asap7/cqe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqe_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties the scan outputs low"

# The locked limits give no func entry for the scan ports. After insertion they are live in func
# (scan_in reaches the first scan flop, scan_out comes from the last), so they need one.
# Half the period outside, on the chain's own clock.
[[timing.port]]
name = ["scan_in[3]", "scan_in[7]", "scan_in[11]", "scan_in[15]", "scan_in[19]", "scan_in[21]",
        "scan_out[3]", "scan_out[7]", "scan_out[11]", "scan_out[15]", "scan_out[19]", "scan_out[21]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and scan controls have no func entry in the locked limits either; they need the driver.
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Resets: the top's own synchronizers (the partitions' are inside their macros and not judged here).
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

# Top ring node (names as in rtl/cqe_ring_node.sv).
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
