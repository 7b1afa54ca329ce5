include = ["signoff/cluster.limits.toml", "signoff/cluster_bumps.toml"]
design = "designs/cluster.json"
patience = 3

[files]
synth = "build/cluster/synth/mti_cluster.v"
def = "build/cluster/results/asap7/cluster/base/6_final.def"
gds = "build/cluster/results/asap7/cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# POWER
# Release 1.2: the tile on sign-off's workload, the eight cores at their own
# sign-off's power (specification, Power).
[[goal]]
figure = "power_mw"
max = 360.0

# PORT BUDGETS
# The specification's fabric and APB budgets hold in shift too; scan ports
# take the tester's 40% of the shift period there, and 100 ps in the
# functional mode, where scan_en holds the chains idle.
[[timing.port]]
name = "fin*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "fout*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mti_core"
lef = "build/cluster/core_views/mti_core.lef"
gds = "build/cluster/core_views/mti_core.gds"
lib = { slow = "build/cluster/core_views/mti_core_slow.lib", typical = "build/cluster/core_views/mti_core_typical.lib", fast = "build/cluster/core_views/mti_core_fast.lib" }
report = "build/signoff/core/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and its chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous at the pin; two-flop synchronizer in spine_reset, then a registered reset tree"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous at the pin; synchronized into pclk and, for RESET_DROPS, into clk"

# ALLOWED
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "byte offset inside a 32-bit register; the interface ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register of the interface has a writable bit above bit 11"

# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb.acknowledge", "u_spine.u_apb.request"]
reason = "four-phase request and acknowledge between pclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb.addr_q", "u_spine.u_apb.wdata_q", "u_spine.u_apb.write_q"]
reason = "address, data and direction load only at a pclk edge that follows a cycle with the request low, presetn included, so they hold from the edge at which the request rises until one pclk cycle after it falls; clk samples them only while its synchronized request is high, which ends within three clk cycles of the fall"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb.hold_rdata", "u_spine.u_apb.hold_slverr"]
to = ["u_spine.u_apb.apb_rdata", "u_spine.u_apb.apb_slverr"]
reason = "read data and error are held in clk from before the acknowledge rises, and pclk takes them only after its synchronized acknowledge"

# OWN CHECKS SEEN TO FAIL
[[fault]]
patch = "tests/faults/merge_valid_reset.patch"
command = "make xcheck"
says = "xcheck failed"

[[fault]]
patch = "tests/faults/station_queue_delay.patch"
command = "make queue-latency"
says = "QUEUE LATENCY FAIL"
