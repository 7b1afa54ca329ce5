include = "signoff/core.limits.toml"
design = "designs/core.json"

[files]
synth = "build/core/synth/mti_core.v"
def = "build/core/results/asap7/core/base/6_final.def"
gds = "build/core/results/asap7/core/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# POWER
# Release 1.2: each SRAM bank's clock is gated by its access (specification,
# Power). Goal on sign-off's workload, with the specification's 3.5 mW for
# each SRAM added.
[[goal]]
figure = "power_mw"
max = 44.0

# PORT BUDGETS
# Derived in the specification (Core port budgets) from the spine and
# cascade paths; every port is registered at the core's edge.
[[timing.port]]
name = "*"
input_ns = [-0.02, 0.53]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "res_credit"
input_ns = [-0.02, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "cout_credit"
input_ns = [-0.02, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.02, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[allow]]
what = "unread_input"
names = ["desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "reserved descriptor bits, ignored by the specification's descriptor format"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# OWN CHECKS SEEN TO FAIL
[[fault]]
patch = "tests/faults/picker_reservation.patch"
command = "make equivalence-core"
says = "NOT-EQUIVALENT"
needs = ["build/core/results/asap7/core/base/3_place.odb", "build/core/synth/stages"]
