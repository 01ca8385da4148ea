include = "signoff/aqm_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/aqm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Pipe ports keep their functional budgets in shift mode
[[timing.port]]
name = "p*_enq_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "p*_deq_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "p*_vrd_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan, clock and reset ports, and management ports in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The hardened slice, placed eight times
[[macro]]
name = "aqm_slice"
lef = "build/slice/aqm_slice.lef"
