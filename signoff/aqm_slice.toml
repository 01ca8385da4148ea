include = "signoff/aqm_slice.limits.toml"
design = "designs/aqm_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/aqm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Port budgets derived in the plan: spine ports 500 ps each way, outer ports 510 ps in, the verdict 460 ps out
# and the ready outputs 510 ps out (the block's own budgets plus 60 ps for the top's port buffer and stub)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pool_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
