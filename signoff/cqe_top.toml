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

# Resets into the partitions: each partition synchronizes both resets in its own cqe_sync instances, inside
# the macro, where this level's search does not look; each partition's own crossings check passes them (run 018).
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n", "u_seq.rst_n",
      "u_slice0.ring_rst_n", "u_slice1.ring_rst_n", "u_slice2.ring_rst_n", "u_slice3.ring_rst_n", "u_seq.ring_rst_n"]
reason = "asynchronous resets into the partitions' pins, synchronized inside each partition by its own two-flop cqe_sync of the pin's domain"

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

# Partitions, as routed
[[macro]]
name = "cqe_slice"
lef = "build/flow/cqe_slice/results/asap7/cqe_slice/base/cqe_slice.lef"
gds = "build/flow/cqe_slice/results/asap7/cqe_slice/base/6_final.gds"
lib = { slow = "build/flow/cqe_slice/results/asap7/cqe_slice/base/cqe_slice_slow.lib", typical = "build/flow/cqe_slice/results/asap7/cqe_slice/base/cqe_slice_typical.lib", fast = "build/flow/cqe_slice/results/asap7/cqe_slice/base/cqe_slice_fast.lib" }

[[macro]]
name = "cqe_seq"
lef = "build/flow/cqe_seq/results/asap7/cqe_seq/base/cqe_seq.lef"
gds = "build/flow/cqe_seq/results/asap7/cqe_seq/base/6_final.gds"
lib = { slow = "build/flow/cqe_seq/results/asap7/cqe_seq/base/cqe_seq_slow.lib", typical = "build/flow/cqe_seq/results/asap7/cqe_seq/base/cqe_seq_typical.lib", fast = "build/flow/cqe_seq/results/asap7/cqe_seq/base/cqe_seq_fast.lib" }

# Bumps over the M9 straps, each rail every 50 um along both axes (doc/plan.rst, Power and threshold voltage)
[power]
sources.VDD = [
  ["M9", 14.16, 25.0], ["M9", 14.16, 75.0], ["M9", 14.16, 125.0], ["M9", 14.16, 175.0],
  ["M9", 14.16, 225.0], ["M9", 14.16, 275.0], ["M9", 64.16, 25.0], ["M9", 64.16, 75.0],
  ["M9", 64.16, 125.0], ["M9", 64.16, 175.0], ["M9", 64.16, 225.0], ["M9", 64.16, 275.0],
  ["M9", 114.16, 25.0], ["M9", 114.16, 75.0], ["M9", 114.16, 125.0], ["M9", 114.16, 175.0],
  ["M9", 114.16, 225.0], ["M9", 114.16, 275.0], ["M9", 164.16, 25.0], ["M9", 164.16, 75.0],
  ["M9", 164.16, 125.0], ["M9", 164.16, 175.0], ["M9", 164.16, 225.0], ["M9", 164.16, 275.0],
  ["M9", 214.16, 25.0], ["M9", 214.16, 75.0], ["M9", 214.16, 125.0], ["M9", 214.16, 175.0],
  ["M9", 214.16, 225.0], ["M9", 214.16, 275.0], ["M9", 264.16, 25.0], ["M9", 264.16, 75.0],
  ["M9", 264.16, 125.0], ["M9", 264.16, 175.0], ["M9", 264.16, 225.0], ["M9", 264.16, 275.0],
  ["M9", 314.16, 25.0], ["M9", 314.16, 75.0], ["M9", 314.16, 125.0], ["M9", 314.16, 175.0],
  ["M9", 314.16, 225.0], ["M9", 314.16, 275.0], ["M9", 364.16, 25.0], ["M9", 364.16, 75.0],
  ["M9", 364.16, 125.0], ["M9", 364.16, 175.0], ["M9", 364.16, 225.0], ["M9", 364.16, 275.0],
  ["M9", 414.16, 25.0], ["M9", 414.16, 75.0], ["M9", 414.16, 125.0], ["M9", 414.16, 175.0],
  ["M9", 414.16, 225.0], ["M9", 414.16, 275.0],
]
sources.VSS = [
  ["M9", 37.16, 50.0], ["M9", 37.16, 100.0], ["M9", 37.16, 150.0], ["M9", 37.16, 200.0],
  ["M9", 37.16, 250.0], ["M9", 87.16, 50.0], ["M9", 87.16, 100.0], ["M9", 87.16, 150.0],
  ["M9", 87.16, 200.0], ["M9", 87.16, 250.0], ["M9", 137.16, 50.0], ["M9", 137.16, 100.0],
  ["M9", 137.16, 150.0], ["M9", 137.16, 200.0], ["M9", 137.16, 250.0], ["M9", 187.16, 50.0],
  ["M9", 187.16, 100.0], ["M9", 187.16, 150.0], ["M9", 187.16, 200.0], ["M9", 187.16, 250.0],
  ["M9", 237.16, 50.0], ["M9", 237.16, 100.0], ["M9", 237.16, 150.0], ["M9", 237.16, 200.0],
  ["M9", 237.16, 250.0], ["M9", 287.16, 50.0], ["M9", 287.16, 100.0], ["M9", 287.16, 150.0],
  ["M9", 287.16, 200.0], ["M9", 287.16, 250.0], ["M9", 337.16, 50.0], ["M9", 337.16, 100.0],
  ["M9", 337.16, 150.0], ["M9", 337.16, 200.0], ["M9", 337.16, 250.0], ["M9", 387.16, 50.0],
  ["M9", 387.16, 100.0], ["M9", 387.16, 150.0], ["M9", 387.16, 200.0], ["M9", 387.16, 250.0],
]
