include = "signoff/aqm_slice_q768.limits.toml"
design = "designs/aqm_slice_q768.json"

# The derivative of 768 queues, built in build/q768. The layout is read from DEF, since the database is
# written by the flow's own place-and-route tool
[files]
synth = "build/q768/slice/aqm_slice_q768.v"
def = "build/q768/slice/final.def"
gds = "build/q768/slice/final.gds"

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

# Descriptor bits that the interface leaves ignored, and the verdict bit that it fixes at zero
[[allow]]
what = "unread_input"
names = ["enq_data[26]", "enq_data[27]", "enq_data[28]", "enq_data[29]", "enq_data[30]", "enq_data[31]", "enq_data[32]", "enq_data[33]", "enq_data[34]", "enq_data[35]", "enq_data[36]", "enq_data[37]", "enq_data[38]", "enq_data[39]", "enq_data[40]", "enq_data[41]", "enq_data[42]", "enq_data[43]", "enq_data[44]", "enq_data[45]", "enq_data[46]", "enq_data[47]",
         "deq_data[45]", "deq_data[46]", "deq_data[47]"]
reason = "enq_data[47:26] and deq_data[47:45] are ignored by the descriptor formats"

[[allow]]
what = "unread_input"
names = ["tb_time[3]"]
reason = "the slice stamps time[23:4] and selects the occupancy class by time[2:0], so bit 3 has no reader"

[[allow]]
what = "constant_output"
names = ["vrd_data[23]"]
reason = "the verdict format fixes vrd_data[23] at zero"

# The workload's traffic window. Liberty gives the macros 0.87 to 1.57 mW in this window, so each is raised
# by 1.2 mW to count at least the 2 mW that the drop budget assumes. The slice is fed at its M6 supply pins.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
macro_mw.fakeregfile_128x64 = 1.2

# Design review findings, each with its RTL fix undone
[[fault]]
patch = "tests/faults/dr01_late_probability.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr02_truncated_average.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr03_sweep_ignores_empty.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr04_single_step_lfsr.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr08_gate_without_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr10_capture_during_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr20_stale_dequeue_applied.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr23_capture_per_word.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr24_capture_starved.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr25_lfsr_gate_without_reset.patch"
fails = "bench"

# The two mutants that no port shows, planted as faults, each caught by its assertion in the RTL
[[fault]]
patch = "tests/faults/dr33_clear_done_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr33_gate_open_when_idle.patch"
fails = "bench"

# A merge that forwards the deltas of the updates ahead instead of their results
[[fault]]
patch = "tests/faults/dr38_forwarded_delta.patch"
fails = "bench"

# A merge keyed on bank and row, which forwards a result into the queue 512 above or below
[[fault]]
patch = "tests/faults/dr51_merge_keyed_on_bank_row.patch"
fails = "bench"
