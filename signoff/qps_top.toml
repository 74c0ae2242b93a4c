include = "signoff/qps_top.limits.toml"
design = "designs/qps_top.json"

# drc and lvs read the 402 x 268 um die with the four slices flattened in,
# several times the work of a slice, so every tool gets three times its time.
patience = 3

[files]
synth = "build/qps_top/1_synth.v"
odb = "build/qps_top/6_final.odb"
gds = "build/qps_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qps_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qps_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

[[macro]]
name = "qps_slice"
lef = "build/qps_slice/views/qps_slice.lef"
gds = "build/qps_slice/6_final.gds"
lib = { slow = "build/qps_slice/views/qps_slice_ss.lib", fast = "build/qps_slice/views/qps_slice_ff.lib", typical = "build/qps_slice/views/qps_slice_tt.lib" }

# scan ports sit on the notch edges beside the streams and take their budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# shift mode: the same outside delays as a share of the 10 ns shift clock, scan ports at 40% and 50%
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["wr_stall*"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["dma_stall*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[15]", "s_axis_tuser[16]", "s_axis_tuser[17]", "s_axis_tuser[18]", "s_axis_tuser[19]", "s_axis_tuser[20]", "s_axis_tuser[21]", "s_axis_tuser[22]", "s_axis_tuser[23]", "s_axis_tuser[24]", "s_axis_tuser[25]", "s_axis_tuser[26]", "s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "the ingress ignores the DMA engine's TUSER bits 31:15 and writes them itself"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, synchronized by two flip-flops in qps_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# peak workload: all streams sorting with the stall stores filling and draining
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# bump landings on the M9 mesh, written by scripts/top_power_sources.tcl: 19 VDD and 20 VSS bumps at 50 um pitch, 16 um landings
sources.VDD = [
  ["M9", 41.026, 9.880], ["M9", 41.026, 13.880], ["M9", 41.026, 17.880], ["M9", 35.026, 9.880],
  ["M9", 35.026, 13.880], ["M9", 35.026, 17.880], ["M9", 29.026, 9.880], ["M9", 29.026, 13.880],
  ["M9", 29.026, 17.880], ["M9", 41.026, 109.880], ["M9", 41.026, 113.880], ["M9", 41.026, 117.880],
  ["M9", 35.026, 109.880], ["M9", 35.026, 113.880], ["M9", 35.026, 117.880], ["M9", 29.026, 109.880],
  ["M9", 29.026, 113.880], ["M9", 29.026, 117.880], ["M9", 41.026, 209.880], ["M9", 41.026, 213.880],
  ["M9", 41.026, 217.880], ["M9", 35.026, 209.880], ["M9", 35.026, 213.880], ["M9", 35.026, 217.880],
  ["M9", 29.026, 209.880], ["M9", 29.026, 213.880], ["M9", 29.026, 217.880], ["M9", 89.026, 59.880],
  ["M9", 89.026, 63.880], ["M9", 89.026, 67.880], ["M9", 83.026, 59.880], ["M9", 83.026, 63.880],
  ["M9", 83.026, 67.880], ["M9", 77.026, 59.880], ["M9", 77.026, 63.880], ["M9", 77.026, 67.880],
  ["M9", 89.026, 159.880], ["M9", 89.026, 163.880], ["M9", 89.026, 167.880], ["M9", 83.026, 159.880],
  ["M9", 83.026, 163.880], ["M9", 83.026, 167.880], ["M9", 77.026, 159.880], ["M9", 77.026, 163.880],
  ["M9", 77.026, 167.880], ["M9", 89.026, 259.880], ["M9", 89.026, 263.880], ["M9", 89.026, 267.880],
  ["M9", 83.026, 259.880], ["M9", 83.026, 263.880], ["M9", 83.026, 267.880], ["M9", 77.026, 259.880],
  ["M9", 77.026, 263.880], ["M9", 77.026, 267.880], ["M9", 137.026, 9.880], ["M9", 137.026, 13.880],
  ["M9", 137.026, 17.880], ["M9", 131.026, 9.880], ["M9", 131.026, 13.880], ["M9", 131.026, 17.880],
  ["M9", 137.026, 109.880], ["M9", 137.026, 113.880], ["M9", 137.026, 117.880], ["M9", 131.026, 109.880],
  ["M9", 131.026, 113.880], ["M9", 131.026, 117.880], ["M9", 137.026, 209.880], ["M9", 137.026, 213.880],
  ["M9", 137.026, 217.880], ["M9", 131.026, 209.880], ["M9", 131.026, 213.880], ["M9", 131.026, 217.880],
  ["M9", 191.026, 59.880], ["M9", 191.026, 63.880], ["M9", 191.026, 67.880], ["M9", 185.026, 59.880],
  ["M9", 185.026, 63.880], ["M9", 185.026, 67.880], ["M9", 179.026, 59.880], ["M9", 179.026, 63.880],
  ["M9", 179.026, 67.880], ["M9", 191.026, 159.880], ["M9", 191.026, 163.880], ["M9", 191.026, 167.880],
  ["M9", 185.026, 159.880], ["M9", 185.026, 163.880], ["M9", 185.026, 167.880], ["M9", 179.026, 159.880],
  ["M9", 179.026, 163.880], ["M9", 179.026, 167.880], ["M9", 191.026, 259.880], ["M9", 191.026, 263.880],
  ["M9", 191.026, 267.880], ["M9", 185.026, 259.880], ["M9", 185.026, 263.880], ["M9", 185.026, 267.880],
  ["M9", 179.026, 259.880], ["M9", 179.026, 263.880], ["M9", 179.026, 267.880], ["M9", 239.026, 9.880],
  ["M9", 239.026, 13.880], ["M9", 239.026, 17.880], ["M9", 233.026, 9.880], ["M9", 233.026, 13.880],
  ["M9", 233.026, 17.880], ["M9", 227.026, 9.880], ["M9", 227.026, 13.880], ["M9", 227.026, 17.880],
  ["M9", 239.026, 109.880], ["M9", 239.026, 113.880], ["M9", 239.026, 117.880], ["M9", 233.026, 109.880],
  ["M9", 233.026, 113.880], ["M9", 233.026, 117.880], ["M9", 227.026, 109.880], ["M9", 227.026, 113.880],
  ["M9", 227.026, 117.880], ["M9", 239.026, 209.880], ["M9", 239.026, 213.880], ["M9", 239.026, 217.880],
  ["M9", 233.026, 209.880], ["M9", 233.026, 213.880], ["M9", 233.026, 217.880], ["M9", 227.026, 209.880],
  ["M9", 227.026, 213.880], ["M9", 227.026, 217.880], ["M9", 287.026, 59.880], ["M9", 287.026, 63.880],
  ["M9", 287.026, 67.880], ["M9", 281.026, 59.880], ["M9", 281.026, 63.880], ["M9", 281.026, 67.880],
  ["M9", 341.026, 9.880], ["M9", 341.026, 13.880], ["M9", 341.026, 17.880], ["M9", 335.026, 9.880],
  ["M9", 335.026, 13.880], ["M9", 335.026, 17.880], ["M9", 329.026, 9.880], ["M9", 329.026, 13.880],
  ["M9", 329.026, 17.880], ["M9", 341.026, 109.880], ["M9", 341.026, 113.880], ["M9", 341.026, 117.880],
  ["M9", 335.026, 109.880], ["M9", 335.026, 113.880], ["M9", 335.026, 117.880], ["M9", 329.026, 109.880],
  ["M9", 329.026, 113.880], ["M9", 329.026, 117.880], ["M9", 389.026, 59.880], ["M9", 389.026, 63.880],
  ["M9", 389.026, 67.880], ["M9", 383.026, 59.880], ["M9", 383.026, 63.880], ["M9", 383.026, 67.880],
  ["M9", 377.026, 59.880], ["M9", 377.026, 63.880], ["M9", 377.026, 67.880],
]
sources.VSS = [
  ["M9", 38.026, 59.880], ["M9", 38.026, 63.880], ["M9", 38.026, 67.880], ["M9", 32.026, 59.880],
  ["M9", 32.026, 63.880], ["M9", 32.026, 67.880], ["M9", 26.026, 59.880], ["M9", 26.026, 63.880],
  ["M9", 26.026, 67.880], ["M9", 38.026, 159.880], ["M9", 38.026, 163.880], ["M9", 38.026, 167.880],
  ["M9", 32.026, 159.880], ["M9", 32.026, 163.880], ["M9", 32.026, 167.880], ["M9", 26.026, 159.880],
  ["M9", 26.026, 163.880], ["M9", 26.026, 167.880], ["M9", 38.026, 259.880], ["M9", 38.026, 263.880],
  ["M9", 38.026, 267.880], ["M9", 32.026, 259.880], ["M9", 32.026, 263.880], ["M9", 32.026, 267.880],
  ["M9", 26.026, 259.880], ["M9", 26.026, 263.880], ["M9", 26.026, 267.880], ["M9", 86.026, 9.880],
  ["M9", 86.026, 13.880], ["M9", 86.026, 17.880], ["M9", 80.026, 9.880], ["M9", 80.026, 13.880],
  ["M9", 80.026, 17.880], ["M9", 86.026, 109.880], ["M9", 86.026, 113.880], ["M9", 86.026, 117.880],
  ["M9", 80.026, 109.880], ["M9", 80.026, 113.880], ["M9", 80.026, 117.880], ["M9", 86.026, 209.880],
  ["M9", 86.026, 213.880], ["M9", 86.026, 217.880], ["M9", 80.026, 209.880], ["M9", 80.026, 213.880],
  ["M9", 80.026, 217.880], ["M9", 140.026, 59.880], ["M9", 140.026, 63.880], ["M9", 140.026, 67.880],
  ["M9", 134.026, 59.880], ["M9", 134.026, 63.880], ["M9", 134.026, 67.880], ["M9", 128.026, 59.880],
  ["M9", 128.026, 63.880], ["M9", 128.026, 67.880], ["M9", 140.026, 159.880], ["M9", 140.026, 163.880],
  ["M9", 140.026, 167.880], ["M9", 134.026, 159.880], ["M9", 134.026, 163.880], ["M9", 134.026, 167.880],
  ["M9", 128.026, 159.880], ["M9", 128.026, 163.880], ["M9", 128.026, 167.880], ["M9", 140.026, 259.880],
  ["M9", 140.026, 263.880], ["M9", 140.026, 267.880], ["M9", 134.026, 259.880], ["M9", 134.026, 263.880],
  ["M9", 134.026, 267.880], ["M9", 128.026, 259.880], ["M9", 128.026, 263.880], ["M9", 128.026, 267.880],
  ["M9", 188.026, 9.880], ["M9", 188.026, 13.880], ["M9", 188.026, 17.880], ["M9", 182.026, 9.880],
  ["M9", 182.026, 13.880], ["M9", 182.026, 17.880], ["M9", 176.026, 9.880], ["M9", 176.026, 13.880],
  ["M9", 176.026, 17.880], ["M9", 188.026, 109.880], ["M9", 188.026, 113.880], ["M9", 188.026, 117.880],
  ["M9", 182.026, 109.880], ["M9", 182.026, 113.880], ["M9", 182.026, 117.880], ["M9", 176.026, 109.880],
  ["M9", 176.026, 113.880], ["M9", 176.026, 117.880], ["M9", 188.026, 209.880], ["M9", 188.026, 213.880],
  ["M9", 188.026, 217.880], ["M9", 182.026, 209.880], ["M9", 182.026, 213.880], ["M9", 182.026, 217.880],
  ["M9", 176.026, 209.880], ["M9", 176.026, 213.880], ["M9", 176.026, 217.880], ["M9", 236.026, 59.880],
  ["M9", 236.026, 63.880], ["M9", 236.026, 67.880], ["M9", 230.026, 59.880], ["M9", 230.026, 63.880],
  ["M9", 230.026, 67.880], ["M9", 236.026, 159.880], ["M9", 236.026, 163.880], ["M9", 236.026, 167.880],
  ["M9", 230.026, 159.880], ["M9", 230.026, 163.880], ["M9", 230.026, 167.880], ["M9", 236.026, 259.880],
  ["M9", 236.026, 263.880], ["M9", 236.026, 267.880], ["M9", 230.026, 259.880], ["M9", 230.026, 263.880],
  ["M9", 230.026, 267.880], ["M9", 290.026, 9.880], ["M9", 290.026, 13.880], ["M9", 290.026, 17.880],
  ["M9", 284.026, 9.880], ["M9", 284.026, 13.880], ["M9", 284.026, 17.880], ["M9", 278.026, 9.880],
  ["M9", 278.026, 13.880], ["M9", 278.026, 17.880], ["M9", 290.026, 109.880], ["M9", 290.026, 113.880],
  ["M9", 290.026, 117.880], ["M9", 284.026, 109.880], ["M9", 284.026, 113.880], ["M9", 284.026, 117.880],
  ["M9", 278.026, 109.880], ["M9", 278.026, 113.880], ["M9", 278.026, 117.880], ["M9", 338.026, 59.880],
  ["M9", 338.026, 63.880], ["M9", 338.026, 67.880], ["M9", 332.026, 59.880], ["M9", 332.026, 63.880],
  ["M9", 332.026, 67.880], ["M9", 326.026, 59.880], ["M9", 326.026, 63.880], ["M9", 326.026, 67.880],
  ["M9", 386.026, 9.880], ["M9", 386.026, 13.880], ["M9", 386.026, 17.880], ["M9", 380.026, 9.880],
  ["M9", 380.026, 13.880], ["M9", 380.026, 17.880], ["M9", 386.026, 109.880], ["M9", 386.026, 113.880],
  ["M9", 386.026, 117.880], ["M9", 380.026, 109.880], ["M9", 380.026, 113.880], ["M9", 380.026, 117.880],
]
