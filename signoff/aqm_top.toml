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
# Each rail is fed at bump sites every 40 um in both directions, VDD in rows from 20.63 um and VSS in rows
# 20 um higher and 10 um east, so that the 16 um pads stay apart. A pad lies over one M9 strap of its rail,
# and each bump feeds nine points along that strap, 2 um apart.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [
    ["M9", 12.216, 12.63], ["M9", 12.216, 14.63], ["M9", 12.216, 16.63], ["M9", 12.216, 18.63], ["M9", 12.216, 20.63], ["M9", 12.216, 22.63], ["M9", 12.216, 24.63], ["M9", 12.216, 26.63], ["M9", 12.216, 28.63],
    ["M9", 52.216, 12.63], ["M9", 52.216, 14.63], ["M9", 52.216, 16.63], ["M9", 52.216, 18.63], ["M9", 52.216, 20.63], ["M9", 52.216, 22.63], ["M9", 52.216, 24.63], ["M9", 52.216, 26.63], ["M9", 52.216, 28.63],
    ["M9", 92.216, 12.63], ["M9", 92.216, 14.63], ["M9", 92.216, 16.63], ["M9", 92.216, 18.63], ["M9", 92.216, 20.63], ["M9", 92.216, 22.63], ["M9", 92.216, 24.63], ["M9", 92.216, 26.63], ["M9", 92.216, 28.63],
    ["M9", 132.216, 12.63], ["M9", 132.216, 14.63], ["M9", 132.216, 16.63], ["M9", 132.216, 18.63], ["M9", 132.216, 20.63], ["M9", 132.216, 22.63], ["M9", 132.216, 24.63], ["M9", 132.216, 26.63], ["M9", 132.216, 28.63],
    ["M9", 172.216, 12.63], ["M9", 172.216, 14.63], ["M9", 172.216, 16.63], ["M9", 172.216, 18.63], ["M9", 172.216, 20.63], ["M9", 172.216, 22.63], ["M9", 172.216, 24.63], ["M9", 172.216, 26.63], ["M9", 172.216, 28.63],
    ["M9", 212.216, 12.63], ["M9", 212.216, 14.63], ["M9", 212.216, 16.63], ["M9", 212.216, 18.63], ["M9", 212.216, 20.63], ["M9", 212.216, 22.63], ["M9", 212.216, 24.63], ["M9", 212.216, 26.63], ["M9", 212.216, 28.63],
    ["M9", 252.216, 12.63], ["M9", 252.216, 14.63], ["M9", 252.216, 16.63], ["M9", 252.216, 18.63], ["M9", 252.216, 20.63], ["M9", 252.216, 22.63], ["M9", 252.216, 24.63], ["M9", 252.216, 26.63], ["M9", 252.216, 28.63],
    ["M9", 292.216, 12.63], ["M9", 292.216, 14.63], ["M9", 292.216, 16.63], ["M9", 292.216, 18.63], ["M9", 292.216, 20.63], ["M9", 292.216, 22.63], ["M9", 292.216, 24.63], ["M9", 292.216, 26.63], ["M9", 292.216, 28.63],
    ["M9", 332.216, 12.63], ["M9", 332.216, 14.63], ["M9", 332.216, 16.63], ["M9", 332.216, 18.63], ["M9", 332.216, 20.63], ["M9", 332.216, 22.63], ["M9", 332.216, 24.63], ["M9", 332.216, 26.63], ["M9", 332.216, 28.63],
    ["M9", 372.216, 12.63], ["M9", 372.216, 14.63], ["M9", 372.216, 16.63], ["M9", 372.216, 18.63], ["M9", 372.216, 20.63], ["M9", 372.216, 22.63], ["M9", 372.216, 24.63], ["M9", 372.216, 26.63], ["M9", 372.216, 28.63],
    ["M9", 412.216, 12.63], ["M9", 412.216, 14.63], ["M9", 412.216, 16.63], ["M9", 412.216, 18.63], ["M9", 412.216, 20.63], ["M9", 412.216, 22.63], ["M9", 412.216, 24.63], ["M9", 412.216, 26.63], ["M9", 412.216, 28.63],
    ["M9", 452.216, 12.63], ["M9", 452.216, 14.63], ["M9", 452.216, 16.63], ["M9", 452.216, 18.63], ["M9", 452.216, 20.63], ["M9", 452.216, 22.63], ["M9", 452.216, 24.63], ["M9", 452.216, 26.63], ["M9", 452.216, 28.63],
    ["M9", 492.216, 12.63], ["M9", 492.216, 14.63], ["M9", 492.216, 16.63], ["M9", 492.216, 18.63], ["M9", 492.216, 20.63], ["M9", 492.216, 22.63], ["M9", 492.216, 24.63], ["M9", 492.216, 26.63], ["M9", 492.216, 28.63],
    ["M9", 12.216, 52.63], ["M9", 12.216, 54.63], ["M9", 12.216, 56.63], ["M9", 12.216, 58.63], ["M9", 12.216, 60.63], ["M9", 12.216, 62.63], ["M9", 12.216, 64.63], ["M9", 12.216, 66.63], ["M9", 12.216, 68.63],
    ["M9", 52.216, 52.63], ["M9", 52.216, 54.63], ["M9", 52.216, 56.63], ["M9", 52.216, 58.63], ["M9", 52.216, 60.63], ["M9", 52.216, 62.63], ["M9", 52.216, 64.63], ["M9", 52.216, 66.63], ["M9", 52.216, 68.63],
    ["M9", 92.216, 52.63], ["M9", 92.216, 54.63], ["M9", 92.216, 56.63], ["M9", 92.216, 58.63], ["M9", 92.216, 60.63], ["M9", 92.216, 62.63], ["M9", 92.216, 64.63], ["M9", 92.216, 66.63], ["M9", 92.216, 68.63],
    ["M9", 132.216, 52.63], ["M9", 132.216, 54.63], ["M9", 132.216, 56.63], ["M9", 132.216, 58.63], ["M9", 132.216, 60.63], ["M9", 132.216, 62.63], ["M9", 132.216, 64.63], ["M9", 132.216, 66.63], ["M9", 132.216, 68.63],
    ["M9", 172.216, 52.63], ["M9", 172.216, 54.63], ["M9", 172.216, 56.63], ["M9", 172.216, 58.63], ["M9", 172.216, 60.63], ["M9", 172.216, 62.63], ["M9", 172.216, 64.63], ["M9", 172.216, 66.63], ["M9", 172.216, 68.63],
    ["M9", 212.216, 52.63], ["M9", 212.216, 54.63], ["M9", 212.216, 56.63], ["M9", 212.216, 58.63], ["M9", 212.216, 60.63], ["M9", 212.216, 62.63], ["M9", 212.216, 64.63], ["M9", 212.216, 66.63], ["M9", 212.216, 68.63],
    ["M9", 252.216, 52.63], ["M9", 252.216, 54.63], ["M9", 252.216, 56.63], ["M9", 252.216, 58.63], ["M9", 252.216, 60.63], ["M9", 252.216, 62.63], ["M9", 252.216, 64.63], ["M9", 252.216, 66.63], ["M9", 252.216, 68.63],
    ["M9", 292.216, 52.63], ["M9", 292.216, 54.63], ["M9", 292.216, 56.63], ["M9", 292.216, 58.63], ["M9", 292.216, 60.63], ["M9", 292.216, 62.63], ["M9", 292.216, 64.63], ["M9", 292.216, 66.63], ["M9", 292.216, 68.63],
    ["M9", 332.216, 52.63], ["M9", 332.216, 54.63], ["M9", 332.216, 56.63], ["M9", 332.216, 58.63], ["M9", 332.216, 60.63], ["M9", 332.216, 62.63], ["M9", 332.216, 64.63], ["M9", 332.216, 66.63], ["M9", 332.216, 68.63],
    ["M9", 372.216, 52.63], ["M9", 372.216, 54.63], ["M9", 372.216, 56.63], ["M9", 372.216, 58.63], ["M9", 372.216, 60.63], ["M9", 372.216, 62.63], ["M9", 372.216, 64.63], ["M9", 372.216, 66.63], ["M9", 372.216, 68.63],
    ["M9", 412.216, 52.63], ["M9", 412.216, 54.63], ["M9", 412.216, 56.63], ["M9", 412.216, 58.63], ["M9", 412.216, 60.63], ["M9", 412.216, 62.63], ["M9", 412.216, 64.63], ["M9", 412.216, 66.63], ["M9", 412.216, 68.63],
    ["M9", 452.216, 52.63], ["M9", 452.216, 54.63], ["M9", 452.216, 56.63], ["M9", 452.216, 58.63], ["M9", 452.216, 60.63], ["M9", 452.216, 62.63], ["M9", 452.216, 64.63], ["M9", 452.216, 66.63], ["M9", 452.216, 68.63],
    ["M9", 492.216, 52.63], ["M9", 492.216, 54.63], ["M9", 492.216, 56.63], ["M9", 492.216, 58.63], ["M9", 492.216, 60.63], ["M9", 492.216, 62.63], ["M9", 492.216, 64.63], ["M9", 492.216, 66.63], ["M9", 492.216, 68.63],
    ["M9", 12.216, 92.63], ["M9", 12.216, 94.63], ["M9", 12.216, 96.63], ["M9", 12.216, 98.63], ["M9", 12.216, 100.63], ["M9", 12.216, 102.63], ["M9", 12.216, 104.63], ["M9", 12.216, 106.63], ["M9", 12.216, 108.63],
    ["M9", 52.216, 92.63], ["M9", 52.216, 94.63], ["M9", 52.216, 96.63], ["M9", 52.216, 98.63], ["M9", 52.216, 100.63], ["M9", 52.216, 102.63], ["M9", 52.216, 104.63], ["M9", 52.216, 106.63], ["M9", 52.216, 108.63],
    ["M9", 92.216, 92.63], ["M9", 92.216, 94.63], ["M9", 92.216, 96.63], ["M9", 92.216, 98.63], ["M9", 92.216, 100.63], ["M9", 92.216, 102.63], ["M9", 92.216, 104.63], ["M9", 92.216, 106.63], ["M9", 92.216, 108.63],
    ["M9", 132.216, 92.63], ["M9", 132.216, 94.63], ["M9", 132.216, 96.63], ["M9", 132.216, 98.63], ["M9", 132.216, 100.63], ["M9", 132.216, 102.63], ["M9", 132.216, 104.63], ["M9", 132.216, 106.63], ["M9", 132.216, 108.63],
    ["M9", 172.216, 92.63], ["M9", 172.216, 94.63], ["M9", 172.216, 96.63], ["M9", 172.216, 98.63], ["M9", 172.216, 100.63], ["M9", 172.216, 102.63], ["M9", 172.216, 104.63], ["M9", 172.216, 106.63], ["M9", 172.216, 108.63],
    ["M9", 212.216, 92.63], ["M9", 212.216, 94.63], ["M9", 212.216, 96.63], ["M9", 212.216, 98.63], ["M9", 212.216, 100.63], ["M9", 212.216, 102.63], ["M9", 212.216, 104.63], ["M9", 212.216, 106.63], ["M9", 212.216, 108.63],
    ["M9", 252.216, 92.63], ["M9", 252.216, 94.63], ["M9", 252.216, 96.63], ["M9", 252.216, 98.63], ["M9", 252.216, 100.63], ["M9", 252.216, 102.63], ["M9", 252.216, 104.63], ["M9", 252.216, 106.63], ["M9", 252.216, 108.63],
    ["M9", 292.216, 92.63], ["M9", 292.216, 94.63], ["M9", 292.216, 96.63], ["M9", 292.216, 98.63], ["M9", 292.216, 100.63], ["M9", 292.216, 102.63], ["M9", 292.216, 104.63], ["M9", 292.216, 106.63], ["M9", 292.216, 108.63],
    ["M9", 332.216, 92.63], ["M9", 332.216, 94.63], ["M9", 332.216, 96.63], ["M9", 332.216, 98.63], ["M9", 332.216, 100.63], ["M9", 332.216, 102.63], ["M9", 332.216, 104.63], ["M9", 332.216, 106.63], ["M9", 332.216, 108.63],
    ["M9", 372.216, 92.63], ["M9", 372.216, 94.63], ["M9", 372.216, 96.63], ["M9", 372.216, 98.63], ["M9", 372.216, 100.63], ["M9", 372.216, 102.63], ["M9", 372.216, 104.63], ["M9", 372.216, 106.63], ["M9", 372.216, 108.63],
    ["M9", 412.216, 92.63], ["M9", 412.216, 94.63], ["M9", 412.216, 96.63], ["M9", 412.216, 98.63], ["M9", 412.216, 100.63], ["M9", 412.216, 102.63], ["M9", 412.216, 104.63], ["M9", 412.216, 106.63], ["M9", 412.216, 108.63],
    ["M9", 452.216, 92.63], ["M9", 452.216, 94.63], ["M9", 452.216, 96.63], ["M9", 452.216, 98.63], ["M9", 452.216, 100.63], ["M9", 452.216, 102.63], ["M9", 452.216, 104.63], ["M9", 452.216, 106.63], ["M9", 452.216, 108.63],
    ["M9", 492.216, 92.63], ["M9", 492.216, 94.63], ["M9", 492.216, 96.63], ["M9", 492.216, 98.63], ["M9", 492.216, 100.63], ["M9", 492.216, 102.63], ["M9", 492.216, 104.63], ["M9", 492.216, 106.63], ["M9", 492.216, 108.63],
    ["M9", 12.216, 132.63], ["M9", 12.216, 134.63], ["M9", 12.216, 136.63], ["M9", 12.216, 138.63], ["M9", 12.216, 140.63], ["M9", 12.216, 142.63], ["M9", 12.216, 144.63], ["M9", 12.216, 146.63], ["M9", 12.216, 148.63],
    ["M9", 52.216, 132.63], ["M9", 52.216, 134.63], ["M9", 52.216, 136.63], ["M9", 52.216, 138.63], ["M9", 52.216, 140.63], ["M9", 52.216, 142.63], ["M9", 52.216, 144.63], ["M9", 52.216, 146.63], ["M9", 52.216, 148.63],
    ["M9", 92.216, 132.63], ["M9", 92.216, 134.63], ["M9", 92.216, 136.63], ["M9", 92.216, 138.63], ["M9", 92.216, 140.63], ["M9", 92.216, 142.63], ["M9", 92.216, 144.63], ["M9", 92.216, 146.63], ["M9", 92.216, 148.63],
    ["M9", 132.216, 132.63], ["M9", 132.216, 134.63], ["M9", 132.216, 136.63], ["M9", 132.216, 138.63], ["M9", 132.216, 140.63], ["M9", 132.216, 142.63], ["M9", 132.216, 144.63], ["M9", 132.216, 146.63], ["M9", 132.216, 148.63],
    ["M9", 172.216, 132.63], ["M9", 172.216, 134.63], ["M9", 172.216, 136.63], ["M9", 172.216, 138.63], ["M9", 172.216, 140.63], ["M9", 172.216, 142.63], ["M9", 172.216, 144.63], ["M9", 172.216, 146.63], ["M9", 172.216, 148.63],
    ["M9", 212.216, 132.63], ["M9", 212.216, 134.63], ["M9", 212.216, 136.63], ["M9", 212.216, 138.63], ["M9", 212.216, 140.63], ["M9", 212.216, 142.63], ["M9", 212.216, 144.63], ["M9", 212.216, 146.63], ["M9", 212.216, 148.63],
    ["M9", 252.216, 132.63], ["M9", 252.216, 134.63], ["M9", 252.216, 136.63], ["M9", 252.216, 138.63], ["M9", 252.216, 140.63], ["M9", 252.216, 142.63], ["M9", 252.216, 144.63], ["M9", 252.216, 146.63], ["M9", 252.216, 148.63],
    ["M9", 292.216, 132.63], ["M9", 292.216, 134.63], ["M9", 292.216, 136.63], ["M9", 292.216, 138.63], ["M9", 292.216, 140.63], ["M9", 292.216, 142.63], ["M9", 292.216, 144.63], ["M9", 292.216, 146.63], ["M9", 292.216, 148.63],
    ["M9", 332.216, 132.63], ["M9", 332.216, 134.63], ["M9", 332.216, 136.63], ["M9", 332.216, 138.63], ["M9", 332.216, 140.63], ["M9", 332.216, 142.63], ["M9", 332.216, 144.63], ["M9", 332.216, 146.63], ["M9", 332.216, 148.63],
    ["M9", 372.216, 132.63], ["M9", 372.216, 134.63], ["M9", 372.216, 136.63], ["M9", 372.216, 138.63], ["M9", 372.216, 140.63], ["M9", 372.216, 142.63], ["M9", 372.216, 144.63], ["M9", 372.216, 146.63], ["M9", 372.216, 148.63],
    ["M9", 412.216, 132.63], ["M9", 412.216, 134.63], ["M9", 412.216, 136.63], ["M9", 412.216, 138.63], ["M9", 412.216, 140.63], ["M9", 412.216, 142.63], ["M9", 412.216, 144.63], ["M9", 412.216, 146.63], ["M9", 412.216, 148.63],
    ["M9", 452.216, 132.63], ["M9", 452.216, 134.63], ["M9", 452.216, 136.63], ["M9", 452.216, 138.63], ["M9", 452.216, 140.63], ["M9", 452.216, 142.63], ["M9", 452.216, 144.63], ["M9", 452.216, 146.63], ["M9", 452.216, 148.63],
    ["M9", 492.216, 132.63], ["M9", 492.216, 134.63], ["M9", 492.216, 136.63], ["M9", 492.216, 138.63], ["M9", 492.216, 140.63], ["M9", 492.216, 142.63], ["M9", 492.216, 144.63], ["M9", 492.216, 146.63], ["M9", 492.216, 148.63],
]
sources.VSS = [
    ["M9", 22.216, 32.63], ["M9", 22.216, 34.63], ["M9", 22.216, 36.63], ["M9", 22.216, 38.63], ["M9", 22.216, 40.63], ["M9", 22.216, 42.63], ["M9", 22.216, 44.63], ["M9", 22.216, 46.63], ["M9", 22.216, 48.63],
    ["M9", 62.216, 32.63], ["M9", 62.216, 34.63], ["M9", 62.216, 36.63], ["M9", 62.216, 38.63], ["M9", 62.216, 40.63], ["M9", 62.216, 42.63], ["M9", 62.216, 44.63], ["M9", 62.216, 46.63], ["M9", 62.216, 48.63],
    ["M9", 102.216, 32.63], ["M9", 102.216, 34.63], ["M9", 102.216, 36.63], ["M9", 102.216, 38.63], ["M9", 102.216, 40.63], ["M9", 102.216, 42.63], ["M9", 102.216, 44.63], ["M9", 102.216, 46.63], ["M9", 102.216, 48.63],
    ["M9", 142.216, 32.63], ["M9", 142.216, 34.63], ["M9", 142.216, 36.63], ["M9", 142.216, 38.63], ["M9", 142.216, 40.63], ["M9", 142.216, 42.63], ["M9", 142.216, 44.63], ["M9", 142.216, 46.63], ["M9", 142.216, 48.63],
    ["M9", 182.216, 32.63], ["M9", 182.216, 34.63], ["M9", 182.216, 36.63], ["M9", 182.216, 38.63], ["M9", 182.216, 40.63], ["M9", 182.216, 42.63], ["M9", 182.216, 44.63], ["M9", 182.216, 46.63], ["M9", 182.216, 48.63],
    ["M9", 222.216, 32.63], ["M9", 222.216, 34.63], ["M9", 222.216, 36.63], ["M9", 222.216, 38.63], ["M9", 222.216, 40.63], ["M9", 222.216, 42.63], ["M9", 222.216, 44.63], ["M9", 222.216, 46.63], ["M9", 222.216, 48.63],
    ["M9", 262.216, 32.63], ["M9", 262.216, 34.63], ["M9", 262.216, 36.63], ["M9", 262.216, 38.63], ["M9", 262.216, 40.63], ["M9", 262.216, 42.63], ["M9", 262.216, 44.63], ["M9", 262.216, 46.63], ["M9", 262.216, 48.63],
    ["M9", 302.216, 32.63], ["M9", 302.216, 34.63], ["M9", 302.216, 36.63], ["M9", 302.216, 38.63], ["M9", 302.216, 40.63], ["M9", 302.216, 42.63], ["M9", 302.216, 44.63], ["M9", 302.216, 46.63], ["M9", 302.216, 48.63],
    ["M9", 342.216, 32.63], ["M9", 342.216, 34.63], ["M9", 342.216, 36.63], ["M9", 342.216, 38.63], ["M9", 342.216, 40.63], ["M9", 342.216, 42.63], ["M9", 342.216, 44.63], ["M9", 342.216, 46.63], ["M9", 342.216, 48.63],
    ["M9", 382.216, 32.63], ["M9", 382.216, 34.63], ["M9", 382.216, 36.63], ["M9", 382.216, 38.63], ["M9", 382.216, 40.63], ["M9", 382.216, 42.63], ["M9", 382.216, 44.63], ["M9", 382.216, 46.63], ["M9", 382.216, 48.63],
    ["M9", 422.216, 32.63], ["M9", 422.216, 34.63], ["M9", 422.216, 36.63], ["M9", 422.216, 38.63], ["M9", 422.216, 40.63], ["M9", 422.216, 42.63], ["M9", 422.216, 44.63], ["M9", 422.216, 46.63], ["M9", 422.216, 48.63],
    ["M9", 462.216, 32.63], ["M9", 462.216, 34.63], ["M9", 462.216, 36.63], ["M9", 462.216, 38.63], ["M9", 462.216, 40.63], ["M9", 462.216, 42.63], ["M9", 462.216, 44.63], ["M9", 462.216, 46.63], ["M9", 462.216, 48.63],
    ["M9", 502.216, 32.63], ["M9", 502.216, 34.63], ["M9", 502.216, 36.63], ["M9", 502.216, 38.63], ["M9", 502.216, 40.63], ["M9", 502.216, 42.63], ["M9", 502.216, 44.63], ["M9", 502.216, 46.63], ["M9", 502.216, 48.63],
    ["M9", 22.216, 72.63], ["M9", 22.216, 74.63], ["M9", 22.216, 76.63], ["M9", 22.216, 78.63], ["M9", 22.216, 80.63], ["M9", 22.216, 82.63], ["M9", 22.216, 84.63], ["M9", 22.216, 86.63], ["M9", 22.216, 88.63],
    ["M9", 62.216, 72.63], ["M9", 62.216, 74.63], ["M9", 62.216, 76.63], ["M9", 62.216, 78.63], ["M9", 62.216, 80.63], ["M9", 62.216, 82.63], ["M9", 62.216, 84.63], ["M9", 62.216, 86.63], ["M9", 62.216, 88.63],
    ["M9", 102.216, 72.63], ["M9", 102.216, 74.63], ["M9", 102.216, 76.63], ["M9", 102.216, 78.63], ["M9", 102.216, 80.63], ["M9", 102.216, 82.63], ["M9", 102.216, 84.63], ["M9", 102.216, 86.63], ["M9", 102.216, 88.63],
    ["M9", 142.216, 72.63], ["M9", 142.216, 74.63], ["M9", 142.216, 76.63], ["M9", 142.216, 78.63], ["M9", 142.216, 80.63], ["M9", 142.216, 82.63], ["M9", 142.216, 84.63], ["M9", 142.216, 86.63], ["M9", 142.216, 88.63],
    ["M9", 182.216, 72.63], ["M9", 182.216, 74.63], ["M9", 182.216, 76.63], ["M9", 182.216, 78.63], ["M9", 182.216, 80.63], ["M9", 182.216, 82.63], ["M9", 182.216, 84.63], ["M9", 182.216, 86.63], ["M9", 182.216, 88.63],
    ["M9", 222.216, 72.63], ["M9", 222.216, 74.63], ["M9", 222.216, 76.63], ["M9", 222.216, 78.63], ["M9", 222.216, 80.63], ["M9", 222.216, 82.63], ["M9", 222.216, 84.63], ["M9", 222.216, 86.63], ["M9", 222.216, 88.63],
    ["M9", 262.216, 72.63], ["M9", 262.216, 74.63], ["M9", 262.216, 76.63], ["M9", 262.216, 78.63], ["M9", 262.216, 80.63], ["M9", 262.216, 82.63], ["M9", 262.216, 84.63], ["M9", 262.216, 86.63], ["M9", 262.216, 88.63],
    ["M9", 302.216, 72.63], ["M9", 302.216, 74.63], ["M9", 302.216, 76.63], ["M9", 302.216, 78.63], ["M9", 302.216, 80.63], ["M9", 302.216, 82.63], ["M9", 302.216, 84.63], ["M9", 302.216, 86.63], ["M9", 302.216, 88.63],
    ["M9", 342.216, 72.63], ["M9", 342.216, 74.63], ["M9", 342.216, 76.63], ["M9", 342.216, 78.63], ["M9", 342.216, 80.63], ["M9", 342.216, 82.63], ["M9", 342.216, 84.63], ["M9", 342.216, 86.63], ["M9", 342.216, 88.63],
    ["M9", 382.216, 72.63], ["M9", 382.216, 74.63], ["M9", 382.216, 76.63], ["M9", 382.216, 78.63], ["M9", 382.216, 80.63], ["M9", 382.216, 82.63], ["M9", 382.216, 84.63], ["M9", 382.216, 86.63], ["M9", 382.216, 88.63],
    ["M9", 422.216, 72.63], ["M9", 422.216, 74.63], ["M9", 422.216, 76.63], ["M9", 422.216, 78.63], ["M9", 422.216, 80.63], ["M9", 422.216, 82.63], ["M9", 422.216, 84.63], ["M9", 422.216, 86.63], ["M9", 422.216, 88.63],
    ["M9", 462.216, 72.63], ["M9", 462.216, 74.63], ["M9", 462.216, 76.63], ["M9", 462.216, 78.63], ["M9", 462.216, 80.63], ["M9", 462.216, 82.63], ["M9", 462.216, 84.63], ["M9", 462.216, 86.63], ["M9", 462.216, 88.63],
    ["M9", 502.216, 72.63], ["M9", 502.216, 74.63], ["M9", 502.216, 76.63], ["M9", 502.216, 78.63], ["M9", 502.216, 80.63], ["M9", 502.216, 82.63], ["M9", 502.216, 84.63], ["M9", 502.216, 86.63], ["M9", 502.216, 88.63],
    ["M9", 22.216, 112.63], ["M9", 22.216, 114.63], ["M9", 22.216, 116.63], ["M9", 22.216, 118.63], ["M9", 22.216, 120.63], ["M9", 22.216, 122.63], ["M9", 22.216, 124.63], ["M9", 22.216, 126.63], ["M9", 22.216, 128.63],
    ["M9", 62.216, 112.63], ["M9", 62.216, 114.63], ["M9", 62.216, 116.63], ["M9", 62.216, 118.63], ["M9", 62.216, 120.63], ["M9", 62.216, 122.63], ["M9", 62.216, 124.63], ["M9", 62.216, 126.63], ["M9", 62.216, 128.63],
    ["M9", 102.216, 112.63], ["M9", 102.216, 114.63], ["M9", 102.216, 116.63], ["M9", 102.216, 118.63], ["M9", 102.216, 120.63], ["M9", 102.216, 122.63], ["M9", 102.216, 124.63], ["M9", 102.216, 126.63], ["M9", 102.216, 128.63],
    ["M9", 142.216, 112.63], ["M9", 142.216, 114.63], ["M9", 142.216, 116.63], ["M9", 142.216, 118.63], ["M9", 142.216, 120.63], ["M9", 142.216, 122.63], ["M9", 142.216, 124.63], ["M9", 142.216, 126.63], ["M9", 142.216, 128.63],
    ["M9", 182.216, 112.63], ["M9", 182.216, 114.63], ["M9", 182.216, 116.63], ["M9", 182.216, 118.63], ["M9", 182.216, 120.63], ["M9", 182.216, 122.63], ["M9", 182.216, 124.63], ["M9", 182.216, 126.63], ["M9", 182.216, 128.63],
    ["M9", 222.216, 112.63], ["M9", 222.216, 114.63], ["M9", 222.216, 116.63], ["M9", 222.216, 118.63], ["M9", 222.216, 120.63], ["M9", 222.216, 122.63], ["M9", 222.216, 124.63], ["M9", 222.216, 126.63], ["M9", 222.216, 128.63],
    ["M9", 262.216, 112.63], ["M9", 262.216, 114.63], ["M9", 262.216, 116.63], ["M9", 262.216, 118.63], ["M9", 262.216, 120.63], ["M9", 262.216, 122.63], ["M9", 262.216, 124.63], ["M9", 262.216, 126.63], ["M9", 262.216, 128.63],
    ["M9", 302.216, 112.63], ["M9", 302.216, 114.63], ["M9", 302.216, 116.63], ["M9", 302.216, 118.63], ["M9", 302.216, 120.63], ["M9", 302.216, 122.63], ["M9", 302.216, 124.63], ["M9", 302.216, 126.63], ["M9", 302.216, 128.63],
    ["M9", 342.216, 112.63], ["M9", 342.216, 114.63], ["M9", 342.216, 116.63], ["M9", 342.216, 118.63], ["M9", 342.216, 120.63], ["M9", 342.216, 122.63], ["M9", 342.216, 124.63], ["M9", 342.216, 126.63], ["M9", 342.216, 128.63],
    ["M9", 382.216, 112.63], ["M9", 382.216, 114.63], ["M9", 382.216, 116.63], ["M9", 382.216, 118.63], ["M9", 382.216, 120.63], ["M9", 382.216, 122.63], ["M9", 382.216, 124.63], ["M9", 382.216, 126.63], ["M9", 382.216, 128.63],
    ["M9", 422.216, 112.63], ["M9", 422.216, 114.63], ["M9", 422.216, 116.63], ["M9", 422.216, 118.63], ["M9", 422.216, 120.63], ["M9", 422.216, 122.63], ["M9", 422.216, 124.63], ["M9", 422.216, 126.63], ["M9", 422.216, 128.63],
    ["M9", 462.216, 112.63], ["M9", 462.216, 114.63], ["M9", 462.216, 116.63], ["M9", 462.216, 118.63], ["M9", 462.216, 120.63], ["M9", 462.216, 122.63], ["M9", 462.216, 124.63], ["M9", 462.216, 126.63], ["M9", 462.216, 128.63],
    ["M9", 502.216, 112.63], ["M9", 502.216, 114.63], ["M9", 502.216, 116.63], ["M9", 502.216, 118.63], ["M9", 502.216, 120.63], ["M9", 502.216, 122.63], ["M9", 502.216, 124.63], ["M9", 502.216, 126.63], ["M9", 502.216, 128.63],
]
