# Jacksmelt-CHN top level
include = "signoff/jacksmelt.limits.toml"
design = "designs/jacksmelt.json"

# The top holds four partitions and seven times their area, so every tool gets
# four times its usual time-out
patience = 4

[vars]
# The timing ECO on the routed database gives the layout of record
results = "build/flow/jacksmelt/eco/results"

# Partition views: eco (written from the partition after its timing ECO) for sign-off, place for
# an early run before the partition is routed
block = "build/flow/channelizer"
block_view = "eco"

# Power and drop run once for each load: -D load=shift -D workload=shift gives the random-data shift
load = "func"
workload = "workload"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO keeps the routed design's logic, pins and outline
[frozen]
start = "build/flow/jacksmelt/results/6_final.odb"
keep = ["logic", "pins", "outline"]
reason = "the timing ECO only resizes cells and adds buffers and delay cells to the routed database"

[[mode]]
name = "func"
sdc = ["constraints/jacksmelt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jacksmelt_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/jacksmelt_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "channelizer"
lef = "$block/abstract_$block_view/channelizer.lef"
gds = "$block/eco/results/6_final.gds"
lib = { slow = "$block/abstract_$block_view/channelizer_slow.lib", typical = "$block/abstract_$block_view/channelizer_typ.lib", fast = "$block/abstract_$block_view/channelizer_fast.lib" }
report = "build/signoff/channelizer/report.json"

# Scan ports are idle in the functional mode and keep the test-mode share of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after floorplanning"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port has its own two-stage synchronizer, asserted asynchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in test mode the tester drives the resets straight to the registers, past the bypassed synchronizers"

# Reset state of the clk domain, into ring_clk
[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.u_second_stage"]
reason = "the clk domain's reset clears only the first stage of the ring side's state synchronizer, asynchronously, and is released on ring_clk; the second stage, reset by ring_rst_n, captures the state once in ring_clk before it fans out"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "clk_ready"]
gated_by = ["u_core_reset.u_sync.u_second_stage"]
reason = "request and acknowledge are four-phase levels, each rising and falling once per access, and the ready state changes once per reset, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data", "acknowledge_status", "acknowledge_data"]
reason = "the access and its outcome have no reset, and are written before the request or acknowledge rises and held until the other side has taken them, under either reset alone"

# Partition scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_chan*.scan_in"]
modes = ["func", "capture"]
reason = "scan_en is held low in these modes, so each partition scan input reaches only scan data pins that their flops do not select (make scan-inputs traces them in the partition's netlist); the modes' constraints exclude their setup arcs"

[power]
mode = "$load"
workload = "test=$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Functional power of the whole top at the typical corner, partitions and RAMs included
[[goal]]
figure = "power_mw"
max = 370.0

# Four-state reset simulation on an RTL whose stream_valid keeps its value in reset
[[fault]]
name = "unreset_stream_valid"
patch = "tests/cases/reset_x_unreset_valid.patch"
command = "python3 scripts/reset_x.py"
says = "RESET X FAIL"
