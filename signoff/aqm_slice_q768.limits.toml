# aqm_slice_q768: one egress-pipe slice of the 768-queue derivative, twenty SRAM macros, hardened and placed eight times
kind = "block"
kit = "asap7"

# Twice the slice estimate of 24,000 cells
cells = 48000

[limits]
# The 3% static drop per rail is shared: 0.6% inside the slice, 2.4% from the top's feed points to the slice pins
ir_drop_pct = 0.6

[routing]
# Slice signals use M1 to M6
top_layer = "M6"

# Core clock, functional: the 1.1 GHz speed grade (909 ps), which also covers the 1.0 GHz part
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# One enqueue and one dequeue in nine cycles of ten: accepted descriptors per 1,000 cycles, least over the slices
[[goal]]
figure = "bench_enq_per_kcycle"
min = 900

[[goal]]
figure = "bench_deq_per_kcycle"
min = 900
