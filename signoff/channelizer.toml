# Channelizer partition
include = "signoff/channelizer.limits.toml"
design = "designs/channelizer.json"

[vars]
# The timing ECO on the routed database gives the layout of record
results = "build/flow/channelizer/eco/results"

# Power and drop run once for each load: -D load=shift -D workload=shift gives the random-data shift
load = "func"
workload = "workload"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO keeps the routed design's logic, pins and outline
[frozen]
start = "build/flow/channelizer/results/6_final.odb"
keep = ["logic", "pins", "outline"]
reason = "the timing ECO only resizes cells and adds buffers and delay cells to the routed database"

[[mode]]
name = "func"
sdc = ["constraints/channelizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channelizer_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/channelizer_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's RAMs, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets at the partition pins: the top's side of the boundary
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after floorplanning"

# Counter bit merged by synthesis
[[retimed]]
registers = ["u_fft.g_stage[2].position*"]
reason = "the low bits of this counter equal those of the stage-4 twiddle lookahead counter, so synthesis merges the flops, and one merged flop keeps the name of bit 3 of this counter, which the RTL never reads"

[power]
mode = "$load"
workload = "test=$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Floorplan check on a turned RAM
[[fault]]
name = "turned_history_ram"
build = "openroad -no_init -exit tests/cases/floorplan_turned_ram.tcl"
command = "openroad -python -exit scripts/check_floorplan.py channelizer build/flow/channelizer/placed.odb flow/channelizer/config.mk"
says = "FAIL  macros/history/orientation"
needs = ["build/flow/channelizer/placed.odb"]
