# aqm_top_q768: the 768-queue derivative of the AQM tracker block, eight aqm_slice_q768 partitions around the spine logic
kind = "block"
kit = "asap7"

# Twice the top-logic estimate of 12,000 cells; the slices are hardened and counted at their own level
cells = 24000

[limits]
# The 3% static drop per rail is shared: 2.4% from the feed points to the slice pins, 0.6% inside each slice
ir_drop_pct = 2.4

[routing]
# Top signals use M1 to M7; M8 and M9 carry power only
top_layer = "M7"

# Core clock, functional: the 1.1 GHz speed grade (909 ps), which also covers the 1.0 GHz part
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Management clock, functional, asynchronous to core_clk
[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Both clocks in scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Enqueue descriptor: 450 ps outside the block, valid and data in, ready out
[[timing.port]]
name = "p*_enq_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Dequeue descriptor: as the enqueue descriptor
[[timing.port]]
name = "p*_deq_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Verdict: 400 ps outside the block
[[timing.port]]
name = "p*_vrd_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Management, both directions: 2.0 ns outside the block on mgmt_clk
[[timing.port]]
name = "mgmt_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mgmt_out_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# One enqueue and one dequeue per slice in nine cycles of ten: accepted descriptors per 1,000 cycles, least over the slices
[[goal]]
figure = "bench_enq_per_kcycle"
min = 900

[[goal]]
figure = "bench_deq_per_kcycle"
min = 900
