include = "signoff/aqm_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/aqm_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
gds = "build/slice/aqm_slice.gds"
lib = { slow = "build/slice/aqm_slice_ss.lib", typical = "build/slice/aqm_slice_tt.lib", fast = "build/slice/aqm_slice_ff.lib" }

# Crossings between core_clk and mgmt_clk, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_if.u_inbound.write_gray", "u_mgmt_if.u_inbound.read_gray", "u_mgmt_if.u_outbound.write_gray", "u_mgmt_if.u_outbound.read_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage synchronizer of the other domain. A push or pop changes one bit, and a clear, which changes several, comes only while the reset handshake holds the other side still."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_state[1]", "u_reset_ctrl.mgmt_state[1]", "u_reset_ctrl.core_ack_out", "u_reset_ctrl.mgmt_ack_out"]
reason = "request and acknowledge levels of the reset handshake between the domains, each straight from a flop into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_if.u_inbound.storage"]
reason = "inbound FIFO words, written on mgmt_clk and read on core_clk only from entries that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_if.u_outbound.storage"]
reason = "outbound FIFO words, written on core_clk and read on mgmt_clk only from entries that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, into its synchronizer in the reset control"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
modes = ["func"]
reason = "management reset pin, asynchronous, into its synchronizer in the reset control"

# Power of the workload's traffic window. The slices' power, SRAMs included, comes from their own run.
# Each rail is fed at bump sites every 40 um in both directions, VDD in rows from 31.45 um and VSS in rows
# 20 um lower and 10 um east, so that the 16 um pads stay apart. A pad lies over one M9 strap of its rail,
# and each bump feeds nine points along that strap, 2 um apart.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [
    ["M9", 12.216, 23.45], ["M9", 12.216, 25.45], ["M9", 12.216, 27.45], ["M9", 12.216, 29.45], ["M9", 12.216, 31.45], ["M9", 12.216, 33.45], ["M9", 12.216, 35.45], ["M9", 12.216, 37.45], ["M9", 12.216, 39.45],
    ["M9", 52.216, 23.45], ["M9", 52.216, 25.45], ["M9", 52.216, 27.45], ["M9", 52.216, 29.45], ["M9", 52.216, 31.45], ["M9", 52.216, 33.45], ["M9", 52.216, 35.45], ["M9", 52.216, 37.45], ["M9", 52.216, 39.45],
    ["M9", 92.216, 23.45], ["M9", 92.216, 25.45], ["M9", 92.216, 27.45], ["M9", 92.216, 29.45], ["M9", 92.216, 31.45], ["M9", 92.216, 33.45], ["M9", 92.216, 35.45], ["M9", 92.216, 37.45], ["M9", 92.216, 39.45],
    ["M9", 132.216, 23.45], ["M9", 132.216, 25.45], ["M9", 132.216, 27.45], ["M9", 132.216, 29.45], ["M9", 132.216, 31.45], ["M9", 132.216, 33.45], ["M9", 132.216, 35.45], ["M9", 132.216, 37.45], ["M9", 132.216, 39.45],
    ["M9", 172.216, 23.45], ["M9", 172.216, 25.45], ["M9", 172.216, 27.45], ["M9", 172.216, 29.45], ["M9", 172.216, 31.45], ["M9", 172.216, 33.45], ["M9", 172.216, 35.45], ["M9", 172.216, 37.45], ["M9", 172.216, 39.45],
    ["M9", 212.216, 23.45], ["M9", 212.216, 25.45], ["M9", 212.216, 27.45], ["M9", 212.216, 29.45], ["M9", 212.216, 31.45], ["M9", 212.216, 33.45], ["M9", 212.216, 35.45], ["M9", 212.216, 37.45], ["M9", 212.216, 39.45],
    ["M9", 252.216, 23.45], ["M9", 252.216, 25.45], ["M9", 252.216, 27.45], ["M9", 252.216, 29.45], ["M9", 252.216, 31.45], ["M9", 252.216, 33.45], ["M9", 252.216, 35.45], ["M9", 252.216, 37.45], ["M9", 252.216, 39.45],
    ["M9", 292.216, 23.45], ["M9", 292.216, 25.45], ["M9", 292.216, 27.45], ["M9", 292.216, 29.45], ["M9", 292.216, 31.45], ["M9", 292.216, 33.45], ["M9", 292.216, 35.45], ["M9", 292.216, 37.45], ["M9", 292.216, 39.45],
    ["M9", 332.216, 23.45], ["M9", 332.216, 25.45], ["M9", 332.216, 27.45], ["M9", 332.216, 29.45], ["M9", 332.216, 31.45], ["M9", 332.216, 33.45], ["M9", 332.216, 35.45], ["M9", 332.216, 37.45], ["M9", 332.216, 39.45],
    ["M9", 372.216, 23.45], ["M9", 372.216, 25.45], ["M9", 372.216, 27.45], ["M9", 372.216, 29.45], ["M9", 372.216, 31.45], ["M9", 372.216, 33.45], ["M9", 372.216, 35.45], ["M9", 372.216, 37.45], ["M9", 372.216, 39.45],
    ["M9", 412.216, 23.45], ["M9", 412.216, 25.45], ["M9", 412.216, 27.45], ["M9", 412.216, 29.45], ["M9", 412.216, 31.45], ["M9", 412.216, 33.45], ["M9", 412.216, 35.45], ["M9", 412.216, 37.45], ["M9", 412.216, 39.45],
    ["M9", 452.216, 23.45], ["M9", 452.216, 25.45], ["M9", 452.216, 27.45], ["M9", 452.216, 29.45], ["M9", 452.216, 31.45], ["M9", 452.216, 33.45], ["M9", 452.216, 35.45], ["M9", 452.216, 37.45], ["M9", 452.216, 39.45],
    ["M9", 12.216, 63.45], ["M9", 12.216, 65.45], ["M9", 12.216, 67.45], ["M9", 12.216, 69.45], ["M9", 12.216, 71.45], ["M9", 12.216, 73.45], ["M9", 12.216, 75.45], ["M9", 12.216, 77.45], ["M9", 12.216, 79.45],
    ["M9", 52.216, 63.45], ["M9", 52.216, 65.45], ["M9", 52.216, 67.45], ["M9", 52.216, 69.45], ["M9", 52.216, 71.45], ["M9", 52.216, 73.45], ["M9", 52.216, 75.45], ["M9", 52.216, 77.45], ["M9", 52.216, 79.45],
    ["M9", 92.216, 63.45], ["M9", 92.216, 65.45], ["M9", 92.216, 67.45], ["M9", 92.216, 69.45], ["M9", 92.216, 71.45], ["M9", 92.216, 73.45], ["M9", 92.216, 75.45], ["M9", 92.216, 77.45], ["M9", 92.216, 79.45],
    ["M9", 132.216, 63.45], ["M9", 132.216, 65.45], ["M9", 132.216, 67.45], ["M9", 132.216, 69.45], ["M9", 132.216, 71.45], ["M9", 132.216, 73.45], ["M9", 132.216, 75.45], ["M9", 132.216, 77.45], ["M9", 132.216, 79.45],
    ["M9", 172.216, 63.45], ["M9", 172.216, 65.45], ["M9", 172.216, 67.45], ["M9", 172.216, 69.45], ["M9", 172.216, 71.45], ["M9", 172.216, 73.45], ["M9", 172.216, 75.45], ["M9", 172.216, 77.45], ["M9", 172.216, 79.45],
    ["M9", 212.216, 63.45], ["M9", 212.216, 65.45], ["M9", 212.216, 67.45], ["M9", 212.216, 69.45], ["M9", 212.216, 71.45], ["M9", 212.216, 73.45], ["M9", 212.216, 75.45], ["M9", 212.216, 77.45], ["M9", 212.216, 79.45],
    ["M9", 252.216, 63.45], ["M9", 252.216, 65.45], ["M9", 252.216, 67.45], ["M9", 252.216, 69.45], ["M9", 252.216, 71.45], ["M9", 252.216, 73.45], ["M9", 252.216, 75.45], ["M9", 252.216, 77.45], ["M9", 252.216, 79.45],
    ["M9", 292.216, 63.45], ["M9", 292.216, 65.45], ["M9", 292.216, 67.45], ["M9", 292.216, 69.45], ["M9", 292.216, 71.45], ["M9", 292.216, 73.45], ["M9", 292.216, 75.45], ["M9", 292.216, 77.45], ["M9", 292.216, 79.45],
    ["M9", 332.216, 63.45], ["M9", 332.216, 65.45], ["M9", 332.216, 67.45], ["M9", 332.216, 69.45], ["M9", 332.216, 71.45], ["M9", 332.216, 73.45], ["M9", 332.216, 75.45], ["M9", 332.216, 77.45], ["M9", 332.216, 79.45],
    ["M9", 372.216, 63.45], ["M9", 372.216, 65.45], ["M9", 372.216, 67.45], ["M9", 372.216, 69.45], ["M9", 372.216, 71.45], ["M9", 372.216, 73.45], ["M9", 372.216, 75.45], ["M9", 372.216, 77.45], ["M9", 372.216, 79.45],
    ["M9", 412.216, 63.45], ["M9", 412.216, 65.45], ["M9", 412.216, 67.45], ["M9", 412.216, 69.45], ["M9", 412.216, 71.45], ["M9", 412.216, 73.45], ["M9", 412.216, 75.45], ["M9", 412.216, 77.45], ["M9", 412.216, 79.45],
    ["M9", 452.216, 63.45], ["M9", 452.216, 65.45], ["M9", 452.216, 67.45], ["M9", 452.216, 69.45], ["M9", 452.216, 71.45], ["M9", 452.216, 73.45], ["M9", 452.216, 75.45], ["M9", 452.216, 77.45], ["M9", 452.216, 79.45],
    ["M9", 12.216, 103.45], ["M9", 12.216, 105.45], ["M9", 12.216, 107.45], ["M9", 12.216, 109.45], ["M9", 12.216, 111.45], ["M9", 12.216, 113.45], ["M9", 12.216, 115.45], ["M9", 12.216, 117.45], ["M9", 12.216, 119.45],
    ["M9", 52.216, 103.45], ["M9", 52.216, 105.45], ["M9", 52.216, 107.45], ["M9", 52.216, 109.45], ["M9", 52.216, 111.45], ["M9", 52.216, 113.45], ["M9", 52.216, 115.45], ["M9", 52.216, 117.45], ["M9", 52.216, 119.45],
    ["M9", 92.216, 103.45], ["M9", 92.216, 105.45], ["M9", 92.216, 107.45], ["M9", 92.216, 109.45], ["M9", 92.216, 111.45], ["M9", 92.216, 113.45], ["M9", 92.216, 115.45], ["M9", 92.216, 117.45], ["M9", 92.216, 119.45],
    ["M9", 132.216, 103.45], ["M9", 132.216, 105.45], ["M9", 132.216, 107.45], ["M9", 132.216, 109.45], ["M9", 132.216, 111.45], ["M9", 132.216, 113.45], ["M9", 132.216, 115.45], ["M9", 132.216, 117.45], ["M9", 132.216, 119.45],
    ["M9", 172.216, 103.45], ["M9", 172.216, 105.45], ["M9", 172.216, 107.45], ["M9", 172.216, 109.45], ["M9", 172.216, 111.45], ["M9", 172.216, 113.45], ["M9", 172.216, 115.45], ["M9", 172.216, 117.45], ["M9", 172.216, 119.45],
    ["M9", 212.216, 103.45], ["M9", 212.216, 105.45], ["M9", 212.216, 107.45], ["M9", 212.216, 109.45], ["M9", 212.216, 111.45], ["M9", 212.216, 113.45], ["M9", 212.216, 115.45], ["M9", 212.216, 117.45], ["M9", 212.216, 119.45],
    ["M9", 252.216, 103.45], ["M9", 252.216, 105.45], ["M9", 252.216, 107.45], ["M9", 252.216, 109.45], ["M9", 252.216, 111.45], ["M9", 252.216, 113.45], ["M9", 252.216, 115.45], ["M9", 252.216, 117.45], ["M9", 252.216, 119.45],
    ["M9", 292.216, 103.45], ["M9", 292.216, 105.45], ["M9", 292.216, 107.45], ["M9", 292.216, 109.45], ["M9", 292.216, 111.45], ["M9", 292.216, 113.45], ["M9", 292.216, 115.45], ["M9", 292.216, 117.45], ["M9", 292.216, 119.45],
    ["M9", 332.216, 103.45], ["M9", 332.216, 105.45], ["M9", 332.216, 107.45], ["M9", 332.216, 109.45], ["M9", 332.216, 111.45], ["M9", 332.216, 113.45], ["M9", 332.216, 115.45], ["M9", 332.216, 117.45], ["M9", 332.216, 119.45],
    ["M9", 372.216, 103.45], ["M9", 372.216, 105.45], ["M9", 372.216, 107.45], ["M9", 372.216, 109.45], ["M9", 372.216, 111.45], ["M9", 372.216, 113.45], ["M9", 372.216, 115.45], ["M9", 372.216, 117.45], ["M9", 372.216, 119.45],
    ["M9", 412.216, 103.45], ["M9", 412.216, 105.45], ["M9", 412.216, 107.45], ["M9", 412.216, 109.45], ["M9", 412.216, 111.45], ["M9", 412.216, 113.45], ["M9", 412.216, 115.45], ["M9", 412.216, 117.45], ["M9", 412.216, 119.45],
    ["M9", 452.216, 103.45], ["M9", 452.216, 105.45], ["M9", 452.216, 107.45], ["M9", 452.216, 109.45], ["M9", 452.216, 111.45], ["M9", 452.216, 113.45], ["M9", 452.216, 115.45], ["M9", 452.216, 117.45], ["M9", 452.216, 119.45],
    ["M9", 12.216, 143.45], ["M9", 12.216, 145.45], ["M9", 12.216, 147.45], ["M9", 12.216, 149.45], ["M9", 12.216, 151.45], ["M9", 12.216, 153.45], ["M9", 12.216, 155.45], ["M9", 12.216, 157.45], ["M9", 12.216, 159.45],
    ["M9", 52.216, 143.45], ["M9", 52.216, 145.45], ["M9", 52.216, 147.45], ["M9", 52.216, 149.45], ["M9", 52.216, 151.45], ["M9", 52.216, 153.45], ["M9", 52.216, 155.45], ["M9", 52.216, 157.45], ["M9", 52.216, 159.45],
    ["M9", 92.216, 143.45], ["M9", 92.216, 145.45], ["M9", 92.216, 147.45], ["M9", 92.216, 149.45], ["M9", 92.216, 151.45], ["M9", 92.216, 153.45], ["M9", 92.216, 155.45], ["M9", 92.216, 157.45], ["M9", 92.216, 159.45],
    ["M9", 132.216, 143.45], ["M9", 132.216, 145.45], ["M9", 132.216, 147.45], ["M9", 132.216, 149.45], ["M9", 132.216, 151.45], ["M9", 132.216, 153.45], ["M9", 132.216, 155.45], ["M9", 132.216, 157.45], ["M9", 132.216, 159.45],
    ["M9", 172.216, 143.45], ["M9", 172.216, 145.45], ["M9", 172.216, 147.45], ["M9", 172.216, 149.45], ["M9", 172.216, 151.45], ["M9", 172.216, 153.45], ["M9", 172.216, 155.45], ["M9", 172.216, 157.45], ["M9", 172.216, 159.45],
    ["M9", 212.216, 143.45], ["M9", 212.216, 145.45], ["M9", 212.216, 147.45], ["M9", 212.216, 149.45], ["M9", 212.216, 151.45], ["M9", 212.216, 153.45], ["M9", 212.216, 155.45], ["M9", 212.216, 157.45], ["M9", 212.216, 159.45],
    ["M9", 252.216, 143.45], ["M9", 252.216, 145.45], ["M9", 252.216, 147.45], ["M9", 252.216, 149.45], ["M9", 252.216, 151.45], ["M9", 252.216, 153.45], ["M9", 252.216, 155.45], ["M9", 252.216, 157.45], ["M9", 252.216, 159.45],
    ["M9", 292.216, 143.45], ["M9", 292.216, 145.45], ["M9", 292.216, 147.45], ["M9", 292.216, 149.45], ["M9", 292.216, 151.45], ["M9", 292.216, 153.45], ["M9", 292.216, 155.45], ["M9", 292.216, 157.45], ["M9", 292.216, 159.45],
    ["M9", 332.216, 143.45], ["M9", 332.216, 145.45], ["M9", 332.216, 147.45], ["M9", 332.216, 149.45], ["M9", 332.216, 151.45], ["M9", 332.216, 153.45], ["M9", 332.216, 155.45], ["M9", 332.216, 157.45], ["M9", 332.216, 159.45],
    ["M9", 372.216, 143.45], ["M9", 372.216, 145.45], ["M9", 372.216, 147.45], ["M9", 372.216, 149.45], ["M9", 372.216, 151.45], ["M9", 372.216, 153.45], ["M9", 372.216, 155.45], ["M9", 372.216, 157.45], ["M9", 372.216, 159.45],
    ["M9", 412.216, 143.45], ["M9", 412.216, 145.45], ["M9", 412.216, 147.45], ["M9", 412.216, 149.45], ["M9", 412.216, 151.45], ["M9", 412.216, 153.45], ["M9", 412.216, 155.45], ["M9", 412.216, 157.45], ["M9", 412.216, 159.45],
    ["M9", 452.216, 143.45], ["M9", 452.216, 145.45], ["M9", 452.216, 147.45], ["M9", 452.216, 149.45], ["M9", 452.216, 151.45], ["M9", 452.216, 153.45], ["M9", 452.216, 155.45], ["M9", 452.216, 157.45], ["M9", 452.216, 159.45],
]
sources.VSS = [
    ["M9", 22.216, 3.45], ["M9", 22.216, 5.45], ["M9", 22.216, 7.45], ["M9", 22.216, 9.45], ["M9", 22.216, 11.45], ["M9", 22.216, 13.45], ["M9", 22.216, 15.45], ["M9", 22.216, 17.45], ["M9", 22.216, 19.45],
    ["M9", 62.216, 3.45], ["M9", 62.216, 5.45], ["M9", 62.216, 7.45], ["M9", 62.216, 9.45], ["M9", 62.216, 11.45], ["M9", 62.216, 13.45], ["M9", 62.216, 15.45], ["M9", 62.216, 17.45], ["M9", 62.216, 19.45],
    ["M9", 102.216, 3.45], ["M9", 102.216, 5.45], ["M9", 102.216, 7.45], ["M9", 102.216, 9.45], ["M9", 102.216, 11.45], ["M9", 102.216, 13.45], ["M9", 102.216, 15.45], ["M9", 102.216, 17.45], ["M9", 102.216, 19.45],
    ["M9", 142.216, 3.45], ["M9", 142.216, 5.45], ["M9", 142.216, 7.45], ["M9", 142.216, 9.45], ["M9", 142.216, 11.45], ["M9", 142.216, 13.45], ["M9", 142.216, 15.45], ["M9", 142.216, 17.45], ["M9", 142.216, 19.45],
    ["M9", 182.216, 3.45], ["M9", 182.216, 5.45], ["M9", 182.216, 7.45], ["M9", 182.216, 9.45], ["M9", 182.216, 11.45], ["M9", 182.216, 13.45], ["M9", 182.216, 15.45], ["M9", 182.216, 17.45], ["M9", 182.216, 19.45],
    ["M9", 222.216, 3.45], ["M9", 222.216, 5.45], ["M9", 222.216, 7.45], ["M9", 222.216, 9.45], ["M9", 222.216, 11.45], ["M9", 222.216, 13.45], ["M9", 222.216, 15.45], ["M9", 222.216, 17.45], ["M9", 222.216, 19.45],
    ["M9", 262.216, 3.45], ["M9", 262.216, 5.45], ["M9", 262.216, 7.45], ["M9", 262.216, 9.45], ["M9", 262.216, 11.45], ["M9", 262.216, 13.45], ["M9", 262.216, 15.45], ["M9", 262.216, 17.45], ["M9", 262.216, 19.45],
    ["M9", 302.216, 3.45], ["M9", 302.216, 5.45], ["M9", 302.216, 7.45], ["M9", 302.216, 9.45], ["M9", 302.216, 11.45], ["M9", 302.216, 13.45], ["M9", 302.216, 15.45], ["M9", 302.216, 17.45], ["M9", 302.216, 19.45],
    ["M9", 342.216, 3.45], ["M9", 342.216, 5.45], ["M9", 342.216, 7.45], ["M9", 342.216, 9.45], ["M9", 342.216, 11.45], ["M9", 342.216, 13.45], ["M9", 342.216, 15.45], ["M9", 342.216, 17.45], ["M9", 342.216, 19.45],
    ["M9", 382.216, 3.45], ["M9", 382.216, 5.45], ["M9", 382.216, 7.45], ["M9", 382.216, 9.45], ["M9", 382.216, 11.45], ["M9", 382.216, 13.45], ["M9", 382.216, 15.45], ["M9", 382.216, 17.45], ["M9", 382.216, 19.45],
    ["M9", 422.216, 3.45], ["M9", 422.216, 5.45], ["M9", 422.216, 7.45], ["M9", 422.216, 9.45], ["M9", 422.216, 11.45], ["M9", 422.216, 13.45], ["M9", 422.216, 15.45], ["M9", 422.216, 17.45], ["M9", 422.216, 19.45],
    ["M9", 22.216, 43.45], ["M9", 22.216, 45.45], ["M9", 22.216, 47.45], ["M9", 22.216, 49.45], ["M9", 22.216, 51.45], ["M9", 22.216, 53.45], ["M9", 22.216, 55.45], ["M9", 22.216, 57.45], ["M9", 22.216, 59.45],
    ["M9", 62.216, 43.45], ["M9", 62.216, 45.45], ["M9", 62.216, 47.45], ["M9", 62.216, 49.45], ["M9", 62.216, 51.45], ["M9", 62.216, 53.45], ["M9", 62.216, 55.45], ["M9", 62.216, 57.45], ["M9", 62.216, 59.45],
    ["M9", 102.216, 43.45], ["M9", 102.216, 45.45], ["M9", 102.216, 47.45], ["M9", 102.216, 49.45], ["M9", 102.216, 51.45], ["M9", 102.216, 53.45], ["M9", 102.216, 55.45], ["M9", 102.216, 57.45], ["M9", 102.216, 59.45],
    ["M9", 142.216, 43.45], ["M9", 142.216, 45.45], ["M9", 142.216, 47.45], ["M9", 142.216, 49.45], ["M9", 142.216, 51.45], ["M9", 142.216, 53.45], ["M9", 142.216, 55.45], ["M9", 142.216, 57.45], ["M9", 142.216, 59.45],
    ["M9", 182.216, 43.45], ["M9", 182.216, 45.45], ["M9", 182.216, 47.45], ["M9", 182.216, 49.45], ["M9", 182.216, 51.45], ["M9", 182.216, 53.45], ["M9", 182.216, 55.45], ["M9", 182.216, 57.45], ["M9", 182.216, 59.45],
    ["M9", 222.216, 43.45], ["M9", 222.216, 45.45], ["M9", 222.216, 47.45], ["M9", 222.216, 49.45], ["M9", 222.216, 51.45], ["M9", 222.216, 53.45], ["M9", 222.216, 55.45], ["M9", 222.216, 57.45], ["M9", 222.216, 59.45],
    ["M9", 262.216, 43.45], ["M9", 262.216, 45.45], ["M9", 262.216, 47.45], ["M9", 262.216, 49.45], ["M9", 262.216, 51.45], ["M9", 262.216, 53.45], ["M9", 262.216, 55.45], ["M9", 262.216, 57.45], ["M9", 262.216, 59.45],
    ["M9", 302.216, 43.45], ["M9", 302.216, 45.45], ["M9", 302.216, 47.45], ["M9", 302.216, 49.45], ["M9", 302.216, 51.45], ["M9", 302.216, 53.45], ["M9", 302.216, 55.45], ["M9", 302.216, 57.45], ["M9", 302.216, 59.45],
    ["M9", 342.216, 43.45], ["M9", 342.216, 45.45], ["M9", 342.216, 47.45], ["M9", 342.216, 49.45], ["M9", 342.216, 51.45], ["M9", 342.216, 53.45], ["M9", 342.216, 55.45], ["M9", 342.216, 57.45], ["M9", 342.216, 59.45],
    ["M9", 382.216, 43.45], ["M9", 382.216, 45.45], ["M9", 382.216, 47.45], ["M9", 382.216, 49.45], ["M9", 382.216, 51.45], ["M9", 382.216, 53.45], ["M9", 382.216, 55.45], ["M9", 382.216, 57.45], ["M9", 382.216, 59.45],
    ["M9", 422.216, 43.45], ["M9", 422.216, 45.45], ["M9", 422.216, 47.45], ["M9", 422.216, 49.45], ["M9", 422.216, 51.45], ["M9", 422.216, 53.45], ["M9", 422.216, 55.45], ["M9", 422.216, 57.45], ["M9", 422.216, 59.45],
    ["M9", 22.216, 83.45], ["M9", 22.216, 85.45], ["M9", 22.216, 87.45], ["M9", 22.216, 89.45], ["M9", 22.216, 91.45], ["M9", 22.216, 93.45], ["M9", 22.216, 95.45], ["M9", 22.216, 97.45], ["M9", 22.216, 99.45],
    ["M9", 62.216, 83.45], ["M9", 62.216, 85.45], ["M9", 62.216, 87.45], ["M9", 62.216, 89.45], ["M9", 62.216, 91.45], ["M9", 62.216, 93.45], ["M9", 62.216, 95.45], ["M9", 62.216, 97.45], ["M9", 62.216, 99.45],
    ["M9", 102.216, 83.45], ["M9", 102.216, 85.45], ["M9", 102.216, 87.45], ["M9", 102.216, 89.45], ["M9", 102.216, 91.45], ["M9", 102.216, 93.45], ["M9", 102.216, 95.45], ["M9", 102.216, 97.45], ["M9", 102.216, 99.45],
    ["M9", 142.216, 83.45], ["M9", 142.216, 85.45], ["M9", 142.216, 87.45], ["M9", 142.216, 89.45], ["M9", 142.216, 91.45], ["M9", 142.216, 93.45], ["M9", 142.216, 95.45], ["M9", 142.216, 97.45], ["M9", 142.216, 99.45],
    ["M9", 182.216, 83.45], ["M9", 182.216, 85.45], ["M9", 182.216, 87.45], ["M9", 182.216, 89.45], ["M9", 182.216, 91.45], ["M9", 182.216, 93.45], ["M9", 182.216, 95.45], ["M9", 182.216, 97.45], ["M9", 182.216, 99.45],
    ["M9", 222.216, 83.45], ["M9", 222.216, 85.45], ["M9", 222.216, 87.45], ["M9", 222.216, 89.45], ["M9", 222.216, 91.45], ["M9", 222.216, 93.45], ["M9", 222.216, 95.45], ["M9", 222.216, 97.45], ["M9", 222.216, 99.45],
    ["M9", 262.216, 83.45], ["M9", 262.216, 85.45], ["M9", 262.216, 87.45], ["M9", 262.216, 89.45], ["M9", 262.216, 91.45], ["M9", 262.216, 93.45], ["M9", 262.216, 95.45], ["M9", 262.216, 97.45], ["M9", 262.216, 99.45],
    ["M9", 302.216, 83.45], ["M9", 302.216, 85.45], ["M9", 302.216, 87.45], ["M9", 302.216, 89.45], ["M9", 302.216, 91.45], ["M9", 302.216, 93.45], ["M9", 302.216, 95.45], ["M9", 302.216, 97.45], ["M9", 302.216, 99.45],
    ["M9", 342.216, 83.45], ["M9", 342.216, 85.45], ["M9", 342.216, 87.45], ["M9", 342.216, 89.45], ["M9", 342.216, 91.45], ["M9", 342.216, 93.45], ["M9", 342.216, 95.45], ["M9", 342.216, 97.45], ["M9", 342.216, 99.45],
    ["M9", 382.216, 83.45], ["M9", 382.216, 85.45], ["M9", 382.216, 87.45], ["M9", 382.216, 89.45], ["M9", 382.216, 91.45], ["M9", 382.216, 93.45], ["M9", 382.216, 95.45], ["M9", 382.216, 97.45], ["M9", 382.216, 99.45],
    ["M9", 422.216, 83.45], ["M9", 422.216, 85.45], ["M9", 422.216, 87.45], ["M9", 422.216, 89.45], ["M9", 422.216, 91.45], ["M9", 422.216, 93.45], ["M9", 422.216, 95.45], ["M9", 422.216, 97.45], ["M9", 422.216, 99.45],
    ["M9", 22.216, 123.45], ["M9", 22.216, 125.45], ["M9", 22.216, 127.45], ["M9", 22.216, 129.45], ["M9", 22.216, 131.45], ["M9", 22.216, 133.45], ["M9", 22.216, 135.45], ["M9", 22.216, 137.45], ["M9", 22.216, 139.45],
    ["M9", 62.216, 123.45], ["M9", 62.216, 125.45], ["M9", 62.216, 127.45], ["M9", 62.216, 129.45], ["M9", 62.216, 131.45], ["M9", 62.216, 133.45], ["M9", 62.216, 135.45], ["M9", 62.216, 137.45], ["M9", 62.216, 139.45],
    ["M9", 102.216, 123.45], ["M9", 102.216, 125.45], ["M9", 102.216, 127.45], ["M9", 102.216, 129.45], ["M9", 102.216, 131.45], ["M9", 102.216, 133.45], ["M9", 102.216, 135.45], ["M9", 102.216, 137.45], ["M9", 102.216, 139.45],
    ["M9", 142.216, 123.45], ["M9", 142.216, 125.45], ["M9", 142.216, 127.45], ["M9", 142.216, 129.45], ["M9", 142.216, 131.45], ["M9", 142.216, 133.45], ["M9", 142.216, 135.45], ["M9", 142.216, 137.45], ["M9", 142.216, 139.45],
    ["M9", 182.216, 123.45], ["M9", 182.216, 125.45], ["M9", 182.216, 127.45], ["M9", 182.216, 129.45], ["M9", 182.216, 131.45], ["M9", 182.216, 133.45], ["M9", 182.216, 135.45], ["M9", 182.216, 137.45], ["M9", 182.216, 139.45],
    ["M9", 222.216, 123.45], ["M9", 222.216, 125.45], ["M9", 222.216, 127.45], ["M9", 222.216, 129.45], ["M9", 222.216, 131.45], ["M9", 222.216, 133.45], ["M9", 222.216, 135.45], ["M9", 222.216, 137.45], ["M9", 222.216, 139.45],
    ["M9", 262.216, 123.45], ["M9", 262.216, 125.45], ["M9", 262.216, 127.45], ["M9", 262.216, 129.45], ["M9", 262.216, 131.45], ["M9", 262.216, 133.45], ["M9", 262.216, 135.45], ["M9", 262.216, 137.45], ["M9", 262.216, 139.45],
    ["M9", 302.216, 123.45], ["M9", 302.216, 125.45], ["M9", 302.216, 127.45], ["M9", 302.216, 129.45], ["M9", 302.216, 131.45], ["M9", 302.216, 133.45], ["M9", 302.216, 135.45], ["M9", 302.216, 137.45], ["M9", 302.216, 139.45],
    ["M9", 342.216, 123.45], ["M9", 342.216, 125.45], ["M9", 342.216, 127.45], ["M9", 342.216, 129.45], ["M9", 342.216, 131.45], ["M9", 342.216, 133.45], ["M9", 342.216, 135.45], ["M9", 342.216, 137.45], ["M9", 342.216, 139.45],
    ["M9", 382.216, 123.45], ["M9", 382.216, 125.45], ["M9", 382.216, 127.45], ["M9", 382.216, 129.45], ["M9", 382.216, 131.45], ["M9", 382.216, 133.45], ["M9", 382.216, 135.45], ["M9", 382.216, 137.45], ["M9", 382.216, 139.45],
    ["M9", 422.216, 123.45], ["M9", 422.216, 125.45], ["M9", 422.216, 127.45], ["M9", 422.216, 129.45], ["M9", 422.216, 131.45], ["M9", 422.216, 133.45], ["M9", 422.216, 135.45], ["M9", 422.216, 137.45], ["M9", 422.216, 139.45],
    ["M9", 22.216, 163.45], ["M9", 22.216, 165.45], ["M9", 22.216, 167.45], ["M9", 22.216, 169.45], ["M9", 22.216, 171.45], ["M9", 22.216, 173.45], ["M9", 22.216, 175.45], ["M9", 22.216, 177.45], ["M9", 22.216, 179.45],
    ["M9", 62.216, 163.45], ["M9", 62.216, 165.45], ["M9", 62.216, 167.45], ["M9", 62.216, 169.45], ["M9", 62.216, 171.45], ["M9", 62.216, 173.45], ["M9", 62.216, 175.45], ["M9", 62.216, 177.45], ["M9", 62.216, 179.45],
    ["M9", 102.216, 163.45], ["M9", 102.216, 165.45], ["M9", 102.216, 167.45], ["M9", 102.216, 169.45], ["M9", 102.216, 171.45], ["M9", 102.216, 173.45], ["M9", 102.216, 175.45], ["M9", 102.216, 177.45], ["M9", 102.216, 179.45],
    ["M9", 142.216, 163.45], ["M9", 142.216, 165.45], ["M9", 142.216, 167.45], ["M9", 142.216, 169.45], ["M9", 142.216, 171.45], ["M9", 142.216, 173.45], ["M9", 142.216, 175.45], ["M9", 142.216, 177.45], ["M9", 142.216, 179.45],
    ["M9", 182.216, 163.45], ["M9", 182.216, 165.45], ["M9", 182.216, 167.45], ["M9", 182.216, 169.45], ["M9", 182.216, 171.45], ["M9", 182.216, 173.45], ["M9", 182.216, 175.45], ["M9", 182.216, 177.45], ["M9", 182.216, 179.45],
    ["M9", 222.216, 163.45], ["M9", 222.216, 165.45], ["M9", 222.216, 167.45], ["M9", 222.216, 169.45], ["M9", 222.216, 171.45], ["M9", 222.216, 173.45], ["M9", 222.216, 175.45], ["M9", 222.216, 177.45], ["M9", 222.216, 179.45],
    ["M9", 262.216, 163.45], ["M9", 262.216, 165.45], ["M9", 262.216, 167.45], ["M9", 262.216, 169.45], ["M9", 262.216, 171.45], ["M9", 262.216, 173.45], ["M9", 262.216, 175.45], ["M9", 262.216, 177.45], ["M9", 262.216, 179.45],
    ["M9", 302.216, 163.45], ["M9", 302.216, 165.45], ["M9", 302.216, 167.45], ["M9", 302.216, 169.45], ["M9", 302.216, 171.45], ["M9", 302.216, 173.45], ["M9", 302.216, 175.45], ["M9", 302.216, 177.45], ["M9", 302.216, 179.45],
    ["M9", 342.216, 163.45], ["M9", 342.216, 165.45], ["M9", 342.216, 167.45], ["M9", 342.216, 169.45], ["M9", 342.216, 171.45], ["M9", 342.216, 173.45], ["M9", 342.216, 175.45], ["M9", 342.216, 177.45], ["M9", 342.216, 179.45],
    ["M9", 382.216, 163.45], ["M9", 382.216, 165.45], ["M9", 382.216, 167.45], ["M9", 382.216, 169.45], ["M9", 382.216, 171.45], ["M9", 382.216, 173.45], ["M9", 382.216, 175.45], ["M9", 382.216, 177.45], ["M9", 382.216, 179.45],
    ["M9", 422.216, 163.45], ["M9", 422.216, 165.45], ["M9", 422.216, 167.45], ["M9", 422.216, 169.45], ["M9", 422.216, 171.45], ["M9", 422.216, 173.45], ["M9", 422.216, 175.45], ["M9", 422.216, 177.45], ["M9", 422.216, 179.45],
]
