include = "signoff/qps_slice.limits.toml"
design = "designs/qps_slice.json"

# the release's layout, or a metal-only variant of it (-D layout=qps_slice_eco)
[vars]
layout = "qps_slice"

[files]
synth = "build/qps_slice/1_synth.v"
odb = "build/$layout/6_final.odb"
gds = "build/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qps_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qps_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

# slice budgets: a 1000 ps hop between two slice flip-flops, 600 ps outside each side
[[timing.port]]
name = ["dn_stall*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["up_valid", "up_meta*", "up_data*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["dn_valid", "dn_meta*", "dn_data*", "up_stall*"]
modes = ["func"]
output_ns = [0.0, 0.600]

# straps, reset and scan enter from top flip-flops like the chain
[[timing.port]]
name = ["rst_n", "module_id*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# In the chip the slice's current enters only where the top level's M7 straps
# (5.4 um pitch) cross its M6 supply pins. The points are printed by
# scripts/slice_power_sources.tcl, at the straps' worst phase over the slice.
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [
  ["M6", 7.182, 3.057], ["M6", 12.582, 3.057], ["M6", 17.982, 3.057], ["M6", 23.382, 3.057],
  ["M6", 28.782, 3.057], ["M6", 34.182, 3.057], ["M6", 39.582, 3.057], ["M6", 44.982, 3.057],
  ["M6", 50.382, 3.057], ["M6", 55.782, 3.057], ["M6", 61.182, 3.057], ["M6", 66.582, 3.057],
  ["M6", 71.982, 3.057], ["M6", 77.382, 3.057], ["M6", 82.782, 3.057], ["M6", 88.182, 3.057],
  ["M6", 93.582, 3.057], ["M6", 98.982, 3.057], ["M6", 104.382, 3.057], ["M6", 109.782, 3.057],
  ["M6", 115.182, 3.057], ["M6", 7.182, 8.457], ["M6", 12.582, 8.457], ["M6", 17.982, 8.457],
  ["M6", 23.382, 8.457], ["M6", 28.782, 8.457], ["M6", 34.182, 8.457], ["M6", 39.582, 8.457],
  ["M6", 44.982, 8.457], ["M6", 50.382, 8.457], ["M6", 55.782, 8.457], ["M6", 61.182, 8.457],
  ["M6", 66.582, 8.457], ["M6", 71.982, 8.457], ["M6", 77.382, 8.457], ["M6", 82.782, 8.457],
  ["M6", 88.182, 8.457], ["M6", 93.582, 8.457], ["M6", 98.982, 8.457], ["M6", 104.382, 8.457],
  ["M6", 109.782, 8.457], ["M6", 115.182, 8.457], ["M6", 7.182, 13.857], ["M6", 12.582, 13.857],
  ["M6", 17.982, 13.857], ["M6", 23.382, 13.857], ["M6", 28.782, 13.857], ["M6", 34.182, 13.857],
  ["M6", 39.582, 13.857], ["M6", 44.982, 13.857], ["M6", 50.382, 13.857], ["M6", 55.782, 13.857],
  ["M6", 61.182, 13.857], ["M6", 66.582, 13.857], ["M6", 71.982, 13.857], ["M6", 77.382, 13.857],
  ["M6", 82.782, 13.857], ["M6", 88.182, 13.857], ["M6", 93.582, 13.857], ["M6", 98.982, 13.857],
  ["M6", 104.382, 13.857], ["M6", 109.782, 13.857], ["M6", 115.182, 13.857], ["M6", 7.182, 19.257],
  ["M6", 12.582, 19.257], ["M6", 17.982, 19.257], ["M6", 23.382, 19.257], ["M6", 28.782, 19.257],
  ["M6", 34.182, 19.257], ["M6", 39.582, 19.257], ["M6", 44.982, 19.257], ["M6", 50.382, 19.257],
  ["M6", 55.782, 19.257], ["M6", 61.182, 19.257], ["M6", 66.582, 19.257], ["M6", 71.982, 19.257],
  ["M6", 77.382, 19.257], ["M6", 82.782, 19.257], ["M6", 88.182, 19.257], ["M6", 93.582, 19.257],
  ["M6", 98.982, 19.257], ["M6", 104.382, 19.257], ["M6", 109.782, 19.257], ["M6", 115.182, 19.257],
  ["M6", 7.182, 24.657], ["M6", 12.582, 24.657], ["M6", 17.982, 24.657], ["M6", 23.382, 24.657],
  ["M6", 28.782, 24.657], ["M6", 34.182, 24.657], ["M6", 39.582, 24.657], ["M6", 44.982, 24.657],
  ["M6", 50.382, 24.657], ["M6", 55.782, 24.657], ["M6", 61.182, 24.657], ["M6", 66.582, 24.657],
  ["M6", 71.982, 24.657], ["M6", 77.382, 24.657], ["M6", 82.782, 24.657], ["M6", 88.182, 24.657],
  ["M6", 93.582, 24.657], ["M6", 98.982, 24.657], ["M6", 104.382, 24.657], ["M6", 109.782, 24.657],
  ["M6", 115.182, 24.657], ["M6", 7.182, 30.057], ["M6", 12.582, 30.057], ["M6", 17.982, 30.057],
  ["M6", 23.382, 30.057], ["M6", 28.782, 30.057], ["M6", 34.182, 30.057], ["M6", 39.582, 30.057],
  ["M6", 44.982, 30.057], ["M6", 50.382, 30.057], ["M6", 55.782, 30.057], ["M6", 61.182, 30.057],
  ["M6", 66.582, 30.057], ["M6", 71.982, 30.057], ["M6", 77.382, 30.057], ["M6", 82.782, 30.057],
  ["M6", 88.182, 30.057], ["M6", 93.582, 30.057], ["M6", 98.982, 30.057], ["M6", 104.382, 30.057],
  ["M6", 109.782, 30.057], ["M6", 115.182, 30.057], ["M6", 7.182, 35.457], ["M6", 12.582, 35.457],
  ["M6", 17.982, 35.457], ["M6", 23.382, 35.457], ["M6", 28.782, 35.457], ["M6", 34.182, 35.457],
  ["M6", 39.582, 35.457], ["M6", 44.982, 35.457], ["M6", 50.382, 35.457], ["M6", 55.782, 35.457],
  ["M6", 61.182, 35.457], ["M6", 66.582, 35.457], ["M6", 71.982, 35.457], ["M6", 77.382, 35.457],
  ["M6", 82.782, 35.457], ["M6", 88.182, 35.457], ["M6", 93.582, 35.457], ["M6", 98.982, 35.457],
  ["M6", 104.382, 35.457], ["M6", 109.782, 35.457], ["M6", 115.182, 35.457], ["M6", 7.182, 40.857],
  ["M6", 12.582, 40.857], ["M6", 17.982, 40.857], ["M6", 23.382, 40.857], ["M6", 28.782, 40.857],
  ["M6", 34.182, 40.857], ["M6", 39.582, 40.857], ["M6", 44.982, 40.857], ["M6", 50.382, 40.857],
  ["M6", 55.782, 40.857], ["M6", 61.182, 40.857], ["M6", 66.582, 40.857], ["M6", 71.982, 40.857],
  ["M6", 77.382, 40.857], ["M6", 82.782, 40.857], ["M6", 88.182, 40.857], ["M6", 93.582, 40.857],
  ["M6", 98.982, 40.857], ["M6", 104.382, 40.857], ["M6", 109.782, 40.857], ["M6", 115.182, 40.857],
  ["M6", 7.182, 46.257], ["M6", 12.582, 46.257], ["M6", 17.982, 46.257], ["M6", 23.382, 46.257],
  ["M6", 28.782, 46.257], ["M6", 34.182, 46.257], ["M6", 39.582, 46.257], ["M6", 44.982, 46.257],
  ["M6", 50.382, 46.257], ["M6", 55.782, 46.257], ["M6", 61.182, 46.257], ["M6", 66.582, 46.257],
  ["M6", 71.982, 46.257], ["M6", 77.382, 46.257], ["M6", 82.782, 46.257], ["M6", 88.182, 46.257],
  ["M6", 93.582, 46.257], ["M6", 98.982, 46.257], ["M6", 104.382, 46.257], ["M6", 109.782, 46.257],
  ["M6", 115.182, 46.257], ["M6", 7.182, 51.657], ["M6", 12.582, 51.657], ["M6", 17.982, 51.657],
  ["M6", 23.382, 51.657], ["M6", 28.782, 51.657], ["M6", 34.182, 51.657], ["M6", 39.582, 51.657],
  ["M6", 44.982, 51.657], ["M6", 50.382, 51.657], ["M6", 55.782, 51.657], ["M6", 61.182, 51.657],
  ["M6", 66.582, 51.657], ["M6", 71.982, 51.657], ["M6", 77.382, 51.657], ["M6", 82.782, 51.657],
  ["M6", 88.182, 51.657], ["M6", 93.582, 51.657], ["M6", 98.982, 51.657], ["M6", 104.382, 51.657],
  ["M6", 109.782, 51.657], ["M6", 115.182, 51.657], ["M6", 7.182, 57.057], ["M6", 12.582, 57.057],
  ["M6", 17.982, 57.057], ["M6", 23.382, 57.057], ["M6", 28.782, 57.057], ["M6", 34.182, 57.057],
  ["M6", 39.582, 57.057], ["M6", 44.982, 57.057], ["M6", 50.382, 57.057], ["M6", 55.782, 57.057],
  ["M6", 61.182, 57.057], ["M6", 66.582, 57.057], ["M6", 71.982, 57.057], ["M6", 77.382, 57.057],
  ["M6", 82.782, 57.057], ["M6", 88.182, 57.057], ["M6", 93.582, 57.057], ["M6", 98.982, 57.057],
  ["M6", 104.382, 57.057], ["M6", 109.782, 57.057], ["M6", 115.182, 57.057], ["M6", 7.182, 62.457],
  ["M6", 12.582, 62.457], ["M6", 17.982, 62.457], ["M6", 23.382, 62.457], ["M6", 28.782, 62.457],
  ["M6", 34.182, 62.457], ["M6", 39.582, 62.457], ["M6", 44.982, 62.457], ["M6", 50.382, 62.457],
  ["M6", 55.782, 62.457], ["M6", 61.182, 62.457], ["M6", 66.582, 62.457], ["M6", 71.982, 62.457],
  ["M6", 77.382, 62.457], ["M6", 82.782, 62.457], ["M6", 88.182, 62.457], ["M6", 93.582, 62.457],
  ["M6", 98.982, 62.457], ["M6", 104.382, 62.457], ["M6", 109.782, 62.457], ["M6", 115.182, 62.457],
  ["M6", 7.182, 67.857], ["M6", 12.582, 67.857], ["M6", 17.982, 67.857], ["M6", 23.382, 67.857],
  ["M6", 28.782, 67.857], ["M6", 34.182, 67.857], ["M6", 39.582, 67.857], ["M6", 44.982, 67.857],
  ["M6", 50.382, 67.857], ["M6", 55.782, 67.857], ["M6", 61.182, 67.857], ["M6", 66.582, 67.857],
  ["M6", 71.982, 67.857], ["M6", 77.382, 67.857], ["M6", 82.782, 67.857], ["M6", 88.182, 67.857],
  ["M6", 93.582, 67.857], ["M6", 98.982, 67.857], ["M6", 104.382, 67.857], ["M6", 109.782, 67.857],
  ["M6", 115.182, 67.857], ["M6", 7.182, 73.257], ["M6", 12.582, 73.257], ["M6", 17.982, 73.257],
  ["M6", 23.382, 73.257], ["M6", 28.782, 73.257], ["M6", 34.182, 73.257], ["M6", 39.582, 73.257],
  ["M6", 44.982, 73.257], ["M6", 50.382, 73.257], ["M6", 55.782, 73.257], ["M6", 61.182, 73.257],
  ["M6", 66.582, 73.257], ["M6", 71.982, 73.257], ["M6", 77.382, 73.257], ["M6", 82.782, 73.257],
  ["M6", 88.182, 73.257], ["M6", 93.582, 73.257], ["M6", 98.982, 73.257], ["M6", 104.382, 73.257],
  ["M6", 109.782, 73.257], ["M6", 115.182, 73.257], ["M6", 7.182, 78.657], ["M6", 12.582, 78.657],
  ["M6", 17.982, 78.657], ["M6", 23.382, 78.657], ["M6", 28.782, 78.657], ["M6", 34.182, 78.657],
  ["M6", 39.582, 78.657], ["M6", 44.982, 78.657], ["M6", 50.382, 78.657], ["M6", 55.782, 78.657],
  ["M6", 61.182, 78.657], ["M6", 66.582, 78.657], ["M6", 71.982, 78.657], ["M6", 77.382, 78.657],
  ["M6", 82.782, 78.657], ["M6", 88.182, 78.657], ["M6", 93.582, 78.657], ["M6", 98.982, 78.657],
  ["M6", 104.382, 78.657], ["M6", 109.782, 78.657], ["M6", 115.182, 78.657], ["M6", 7.182, 84.057],
  ["M6", 12.582, 84.057], ["M6", 17.982, 84.057], ["M6", 23.382, 84.057], ["M6", 28.782, 84.057],
  ["M6", 34.182, 84.057], ["M6", 39.582, 84.057], ["M6", 44.982, 84.057], ["M6", 50.382, 84.057],
  ["M6", 55.782, 84.057], ["M6", 61.182, 84.057], ["M6", 66.582, 84.057], ["M6", 71.982, 84.057],
  ["M6", 77.382, 84.057], ["M6", 82.782, 84.057], ["M6", 88.182, 84.057], ["M6", 93.582, 84.057],
  ["M6", 98.982, 84.057], ["M6", 104.382, 84.057], ["M6", 109.782, 84.057], ["M6", 115.182, 84.057],
  ["M6", 7.182, 89.457], ["M6", 12.582, 89.457], ["M6", 17.982, 89.457], ["M6", 23.382, 89.457],
  ["M6", 28.782, 89.457], ["M6", 34.182, 89.457], ["M6", 39.582, 89.457], ["M6", 44.982, 89.457],
  ["M6", 50.382, 89.457], ["M6", 55.782, 89.457], ["M6", 61.182, 89.457], ["M6", 66.582, 89.457],
  ["M6", 71.982, 89.457], ["M6", 77.382, 89.457], ["M6", 82.782, 89.457], ["M6", 88.182, 89.457],
  ["M6", 93.582, 89.457], ["M6", 98.982, 89.457], ["M6", 104.382, 89.457], ["M6", 109.782, 89.457],
  ["M6", 115.182, 89.457], ["M6", 7.182, 94.857], ["M6", 12.582, 94.857], ["M6", 17.982, 94.857],
  ["M6", 23.382, 94.857], ["M6", 28.782, 94.857], ["M6", 34.182, 94.857], ["M6", 39.582, 94.857],
  ["M6", 44.982, 94.857], ["M6", 50.382, 94.857], ["M6", 55.782, 94.857], ["M6", 61.182, 94.857],
  ["M6", 66.582, 94.857], ["M6", 71.982, 94.857], ["M6", 77.382, 94.857], ["M6", 82.782, 94.857],
  ["M6", 88.182, 94.857], ["M6", 93.582, 94.857], ["M6", 98.982, 94.857], ["M6", 104.382, 94.857],
  ["M6", 109.782, 94.857], ["M6", 115.182, 94.857], ["M6", 7.182, 100.257], ["M6", 12.582, 100.257],
  ["M6", 17.982, 100.257], ["M6", 23.382, 100.257], ["M6", 28.782, 100.257], ["M6", 34.182, 100.257],
  ["M6", 39.582, 100.257], ["M6", 44.982, 100.257], ["M6", 50.382, 100.257], ["M6", 55.782, 100.257],
  ["M6", 61.182, 100.257], ["M6", 66.582, 100.257], ["M6", 71.982, 100.257], ["M6", 77.382, 100.257],
  ["M6", 82.782, 100.257], ["M6", 88.182, 100.257], ["M6", 93.582, 100.257], ["M6", 98.982, 100.257],
  ["M6", 104.382, 100.257], ["M6", 109.782, 100.257], ["M6", 115.182, 100.257], ["M6", 7.182, 105.657],
  ["M6", 12.582, 105.657], ["M6", 17.982, 105.657], ["M6", 23.382, 105.657], ["M6", 28.782, 105.657],
  ["M6", 34.182, 105.657], ["M6", 39.582, 105.657], ["M6", 44.982, 105.657], ["M6", 50.382, 105.657],
  ["M6", 55.782, 105.657], ["M6", 61.182, 105.657], ["M6", 66.582, 105.657], ["M6", 71.982, 105.657],
  ["M6", 77.382, 105.657], ["M6", 82.782, 105.657], ["M6", 88.182, 105.657], ["M6", 93.582, 105.657],
  ["M6", 98.982, 105.657], ["M6", 104.382, 105.657], ["M6", 109.782, 105.657], ["M6", 115.182, 105.657],
  ["M6", 7.182, 111.057], ["M6", 12.582, 111.057], ["M6", 17.982, 111.057], ["M6", 23.382, 111.057],
  ["M6", 28.782, 111.057], ["M6", 34.182, 111.057], ["M6", 39.582, 111.057], ["M6", 44.982, 111.057],
  ["M6", 50.382, 111.057], ["M6", 55.782, 111.057], ["M6", 61.182, 111.057], ["M6", 66.582, 111.057],
  ["M6", 71.982, 111.057], ["M6", 77.382, 111.057], ["M6", 82.782, 111.057], ["M6", 88.182, 111.057],
  ["M6", 93.582, 111.057], ["M6", 98.982, 111.057], ["M6", 104.382, 111.057], ["M6", 109.782, 111.057],
  ["M6", 115.182, 111.057], ["M6", 7.182, 116.457], ["M6", 12.582, 116.457], ["M6", 17.982, 116.457],
  ["M6", 23.382, 116.457], ["M6", 28.782, 116.457], ["M6", 34.182, 116.457], ["M6", 39.582, 116.457],
  ["M6", 44.982, 116.457], ["M6", 50.382, 116.457], ["M6", 55.782, 116.457], ["M6", 61.182, 116.457],
  ["M6", 66.582, 116.457], ["M6", 71.982, 116.457], ["M6", 77.382, 116.457], ["M6", 82.782, 116.457],
  ["M6", 88.182, 116.457], ["M6", 93.582, 116.457], ["M6", 98.982, 116.457], ["M6", 104.382, 116.457],
  ["M6", 109.782, 116.457], ["M6", 115.182, 116.457],
]
sources.VSS = [
  ["M6", 2.870, 2.673], ["M6", 8.270, 2.673], ["M6", 13.670, 2.673], ["M6", 19.070, 2.673],
  ["M6", 24.470, 2.673], ["M6", 29.870, 2.673], ["M6", 35.270, 2.673], ["M6", 40.670, 2.673],
  ["M6", 46.070, 2.673], ["M6", 51.470, 2.673], ["M6", 56.870, 2.673], ["M6", 62.270, 2.673],
  ["M6", 67.670, 2.673], ["M6", 73.070, 2.673], ["M6", 78.470, 2.673], ["M6", 83.870, 2.673],
  ["M6", 89.270, 2.673], ["M6", 94.670, 2.673], ["M6", 100.070, 2.673], ["M6", 105.470, 2.673],
  ["M6", 110.870, 2.673], ["M6", 116.270, 2.673], ["M6", 2.870, 8.073], ["M6", 8.270, 8.073],
  ["M6", 13.670, 8.073], ["M6", 19.070, 8.073], ["M6", 24.470, 8.073], ["M6", 29.870, 8.073],
  ["M6", 35.270, 8.073], ["M6", 40.670, 8.073], ["M6", 46.070, 8.073], ["M6", 51.470, 8.073],
  ["M6", 56.870, 8.073], ["M6", 62.270, 8.073], ["M6", 67.670, 8.073], ["M6", 73.070, 8.073],
  ["M6", 78.470, 8.073], ["M6", 83.870, 8.073], ["M6", 89.270, 8.073], ["M6", 94.670, 8.073],
  ["M6", 100.070, 8.073], ["M6", 105.470, 8.073], ["M6", 110.870, 8.073], ["M6", 116.270, 8.073],
  ["M6", 2.870, 13.473], ["M6", 8.270, 13.473], ["M6", 13.670, 13.473], ["M6", 19.070, 13.473],
  ["M6", 24.470, 13.473], ["M6", 29.870, 13.473], ["M6", 35.270, 13.473], ["M6", 40.670, 13.473],
  ["M6", 46.070, 13.473], ["M6", 51.470, 13.473], ["M6", 56.870, 13.473], ["M6", 62.270, 13.473],
  ["M6", 67.670, 13.473], ["M6", 73.070, 13.473], ["M6", 78.470, 13.473], ["M6", 83.870, 13.473],
  ["M6", 89.270, 13.473], ["M6", 94.670, 13.473], ["M6", 100.070, 13.473], ["M6", 105.470, 13.473],
  ["M6", 110.870, 13.473], ["M6", 116.270, 13.473], ["M6", 2.870, 18.873], ["M6", 8.270, 18.873],
  ["M6", 13.670, 18.873], ["M6", 19.070, 18.873], ["M6", 24.470, 18.873], ["M6", 29.870, 18.873],
  ["M6", 35.270, 18.873], ["M6", 40.670, 18.873], ["M6", 46.070, 18.873], ["M6", 51.470, 18.873],
  ["M6", 56.870, 18.873], ["M6", 62.270, 18.873], ["M6", 67.670, 18.873], ["M6", 73.070, 18.873],
  ["M6", 78.470, 18.873], ["M6", 83.870, 18.873], ["M6", 89.270, 18.873], ["M6", 94.670, 18.873],
  ["M6", 100.070, 18.873], ["M6", 105.470, 18.873], ["M6", 110.870, 18.873], ["M6", 116.270, 18.873],
  ["M6", 2.870, 24.273], ["M6", 8.270, 24.273], ["M6", 13.670, 24.273], ["M6", 19.070, 24.273],
  ["M6", 24.470, 24.273], ["M6", 29.870, 24.273], ["M6", 35.270, 24.273], ["M6", 40.670, 24.273],
  ["M6", 46.070, 24.273], ["M6", 51.470, 24.273], ["M6", 56.870, 24.273], ["M6", 62.270, 24.273],
  ["M6", 67.670, 24.273], ["M6", 73.070, 24.273], ["M6", 78.470, 24.273], ["M6", 83.870, 24.273],
  ["M6", 89.270, 24.273], ["M6", 94.670, 24.273], ["M6", 100.070, 24.273], ["M6", 105.470, 24.273],
  ["M6", 110.870, 24.273], ["M6", 116.270, 24.273], ["M6", 2.870, 29.673], ["M6", 8.270, 29.673],
  ["M6", 13.670, 29.673], ["M6", 19.070, 29.673], ["M6", 24.470, 29.673], ["M6", 29.870, 29.673],
  ["M6", 35.270, 29.673], ["M6", 40.670, 29.673], ["M6", 46.070, 29.673], ["M6", 51.470, 29.673],
  ["M6", 56.870, 29.673], ["M6", 62.270, 29.673], ["M6", 67.670, 29.673], ["M6", 73.070, 29.673],
  ["M6", 78.470, 29.673], ["M6", 83.870, 29.673], ["M6", 89.270, 29.673], ["M6", 94.670, 29.673],
  ["M6", 100.070, 29.673], ["M6", 105.470, 29.673], ["M6", 110.870, 29.673], ["M6", 116.270, 29.673],
  ["M6", 2.870, 35.073], ["M6", 8.270, 35.073], ["M6", 13.670, 35.073], ["M6", 19.070, 35.073],
  ["M6", 24.470, 35.073], ["M6", 29.870, 35.073], ["M6", 35.270, 35.073], ["M6", 40.670, 35.073],
  ["M6", 46.070, 35.073], ["M6", 51.470, 35.073], ["M6", 56.870, 35.073], ["M6", 62.270, 35.073],
  ["M6", 67.670, 35.073], ["M6", 73.070, 35.073], ["M6", 78.470, 35.073], ["M6", 83.870, 35.073],
  ["M6", 89.270, 35.073], ["M6", 94.670, 35.073], ["M6", 100.070, 35.073], ["M6", 105.470, 35.073],
  ["M6", 110.870, 35.073], ["M6", 116.270, 35.073], ["M6", 2.870, 40.473], ["M6", 8.270, 40.473],
  ["M6", 13.670, 40.473], ["M6", 19.070, 40.473], ["M6", 24.470, 40.473], ["M6", 29.870, 40.473],
  ["M6", 35.270, 40.473], ["M6", 40.670, 40.473], ["M6", 46.070, 40.473], ["M6", 51.470, 40.473],
  ["M6", 56.870, 40.473], ["M6", 62.270, 40.473], ["M6", 67.670, 40.473], ["M6", 73.070, 40.473],
  ["M6", 78.470, 40.473], ["M6", 83.870, 40.473], ["M6", 89.270, 40.473], ["M6", 94.670, 40.473],
  ["M6", 100.070, 40.473], ["M6", 105.470, 40.473], ["M6", 110.870, 40.473], ["M6", 116.270, 40.473],
  ["M6", 2.870, 45.873], ["M6", 8.270, 45.873], ["M6", 13.670, 45.873], ["M6", 19.070, 45.873],
  ["M6", 24.470, 45.873], ["M6", 29.870, 45.873], ["M6", 35.270, 45.873], ["M6", 40.670, 45.873],
  ["M6", 46.070, 45.873], ["M6", 51.470, 45.873], ["M6", 56.870, 45.873], ["M6", 62.270, 45.873],
  ["M6", 67.670, 45.873], ["M6", 73.070, 45.873], ["M6", 78.470, 45.873], ["M6", 83.870, 45.873],
  ["M6", 89.270, 45.873], ["M6", 94.670, 45.873], ["M6", 100.070, 45.873], ["M6", 105.470, 45.873],
  ["M6", 110.870, 45.873], ["M6", 116.270, 45.873], ["M6", 2.870, 51.273], ["M6", 8.270, 51.273],
  ["M6", 13.670, 51.273], ["M6", 19.070, 51.273], ["M6", 24.470, 51.273], ["M6", 29.870, 51.273],
  ["M6", 35.270, 51.273], ["M6", 40.670, 51.273], ["M6", 46.070, 51.273], ["M6", 51.470, 51.273],
  ["M6", 56.870, 51.273], ["M6", 62.270, 51.273], ["M6", 67.670, 51.273], ["M6", 73.070, 51.273],
  ["M6", 78.470, 51.273], ["M6", 83.870, 51.273], ["M6", 89.270, 51.273], ["M6", 94.670, 51.273],
  ["M6", 100.070, 51.273], ["M6", 105.470, 51.273], ["M6", 110.870, 51.273], ["M6", 116.270, 51.273],
  ["M6", 2.870, 56.673], ["M6", 8.270, 56.673], ["M6", 13.670, 56.673], ["M6", 19.070, 56.673],
  ["M6", 24.470, 56.673], ["M6", 29.870, 56.673], ["M6", 35.270, 56.673], ["M6", 40.670, 56.673],
  ["M6", 46.070, 56.673], ["M6", 51.470, 56.673], ["M6", 56.870, 56.673], ["M6", 62.270, 56.673],
  ["M6", 67.670, 56.673], ["M6", 73.070, 56.673], ["M6", 78.470, 56.673], ["M6", 83.870, 56.673],
  ["M6", 89.270, 56.673], ["M6", 94.670, 56.673], ["M6", 100.070, 56.673], ["M6", 105.470, 56.673],
  ["M6", 110.870, 56.673], ["M6", 116.270, 56.673], ["M6", 2.870, 62.073], ["M6", 8.270, 62.073],
  ["M6", 13.670, 62.073], ["M6", 19.070, 62.073], ["M6", 24.470, 62.073], ["M6", 29.870, 62.073],
  ["M6", 35.270, 62.073], ["M6", 40.670, 62.073], ["M6", 46.070, 62.073], ["M6", 51.470, 62.073],
  ["M6", 56.870, 62.073], ["M6", 62.270, 62.073], ["M6", 67.670, 62.073], ["M6", 73.070, 62.073],
  ["M6", 78.470, 62.073], ["M6", 83.870, 62.073], ["M6", 89.270, 62.073], ["M6", 94.670, 62.073],
  ["M6", 100.070, 62.073], ["M6", 105.470, 62.073], ["M6", 110.870, 62.073], ["M6", 116.270, 62.073],
  ["M6", 2.870, 67.473], ["M6", 8.270, 67.473], ["M6", 13.670, 67.473], ["M6", 19.070, 67.473],
  ["M6", 24.470, 67.473], ["M6", 29.870, 67.473], ["M6", 35.270, 67.473], ["M6", 40.670, 67.473],
  ["M6", 46.070, 67.473], ["M6", 51.470, 67.473], ["M6", 56.870, 67.473], ["M6", 62.270, 67.473],
  ["M6", 67.670, 67.473], ["M6", 73.070, 67.473], ["M6", 78.470, 67.473], ["M6", 83.870, 67.473],
  ["M6", 89.270, 67.473], ["M6", 94.670, 67.473], ["M6", 100.070, 67.473], ["M6", 105.470, 67.473],
  ["M6", 110.870, 67.473], ["M6", 116.270, 67.473], ["M6", 2.870, 72.873], ["M6", 8.270, 72.873],
  ["M6", 13.670, 72.873], ["M6", 19.070, 72.873], ["M6", 24.470, 72.873], ["M6", 29.870, 72.873],
  ["M6", 35.270, 72.873], ["M6", 40.670, 72.873], ["M6", 46.070, 72.873], ["M6", 51.470, 72.873],
  ["M6", 56.870, 72.873], ["M6", 62.270, 72.873], ["M6", 67.670, 72.873], ["M6", 73.070, 72.873],
  ["M6", 78.470, 72.873], ["M6", 83.870, 72.873], ["M6", 89.270, 72.873], ["M6", 94.670, 72.873],
  ["M6", 100.070, 72.873], ["M6", 105.470, 72.873], ["M6", 110.870, 72.873], ["M6", 116.270, 72.873],
  ["M6", 2.870, 78.273], ["M6", 8.270, 78.273], ["M6", 13.670, 78.273], ["M6", 19.070, 78.273],
  ["M6", 24.470, 78.273], ["M6", 29.870, 78.273], ["M6", 35.270, 78.273], ["M6", 40.670, 78.273],
  ["M6", 46.070, 78.273], ["M6", 51.470, 78.273], ["M6", 56.870, 78.273], ["M6", 62.270, 78.273],
  ["M6", 67.670, 78.273], ["M6", 73.070, 78.273], ["M6", 78.470, 78.273], ["M6", 83.870, 78.273],
  ["M6", 89.270, 78.273], ["M6", 94.670, 78.273], ["M6", 100.070, 78.273], ["M6", 105.470, 78.273],
  ["M6", 110.870, 78.273], ["M6", 116.270, 78.273], ["M6", 2.870, 83.673], ["M6", 8.270, 83.673],
  ["M6", 13.670, 83.673], ["M6", 19.070, 83.673], ["M6", 24.470, 83.673], ["M6", 29.870, 83.673],
  ["M6", 35.270, 83.673], ["M6", 40.670, 83.673], ["M6", 46.070, 83.673], ["M6", 51.470, 83.673],
  ["M6", 56.870, 83.673], ["M6", 62.270, 83.673], ["M6", 67.670, 83.673], ["M6", 73.070, 83.673],
  ["M6", 78.470, 83.673], ["M6", 83.870, 83.673], ["M6", 89.270, 83.673], ["M6", 94.670, 83.673],
  ["M6", 100.070, 83.673], ["M6", 105.470, 83.673], ["M6", 110.870, 83.673], ["M6", 116.270, 83.673],
  ["M6", 2.870, 89.073], ["M6", 8.270, 89.073], ["M6", 13.670, 89.073], ["M6", 19.070, 89.073],
  ["M6", 24.470, 89.073], ["M6", 29.870, 89.073], ["M6", 35.270, 89.073], ["M6", 40.670, 89.073],
  ["M6", 46.070, 89.073], ["M6", 51.470, 89.073], ["M6", 56.870, 89.073], ["M6", 62.270, 89.073],
  ["M6", 67.670, 89.073], ["M6", 73.070, 89.073], ["M6", 78.470, 89.073], ["M6", 83.870, 89.073],
  ["M6", 89.270, 89.073], ["M6", 94.670, 89.073], ["M6", 100.070, 89.073], ["M6", 105.470, 89.073],
  ["M6", 110.870, 89.073], ["M6", 116.270, 89.073], ["M6", 2.870, 94.473], ["M6", 8.270, 94.473],
  ["M6", 13.670, 94.473], ["M6", 19.070, 94.473], ["M6", 24.470, 94.473], ["M6", 29.870, 94.473],
  ["M6", 35.270, 94.473], ["M6", 40.670, 94.473], ["M6", 46.070, 94.473], ["M6", 51.470, 94.473],
  ["M6", 56.870, 94.473], ["M6", 62.270, 94.473], ["M6", 67.670, 94.473], ["M6", 73.070, 94.473],
  ["M6", 78.470, 94.473], ["M6", 83.870, 94.473], ["M6", 89.270, 94.473], ["M6", 94.670, 94.473],
  ["M6", 100.070, 94.473], ["M6", 105.470, 94.473], ["M6", 110.870, 94.473], ["M6", 116.270, 94.473],
  ["M6", 2.870, 99.873], ["M6", 8.270, 99.873], ["M6", 13.670, 99.873], ["M6", 19.070, 99.873],
  ["M6", 24.470, 99.873], ["M6", 29.870, 99.873], ["M6", 35.270, 99.873], ["M6", 40.670, 99.873],
  ["M6", 46.070, 99.873], ["M6", 51.470, 99.873], ["M6", 56.870, 99.873], ["M6", 62.270, 99.873],
  ["M6", 67.670, 99.873], ["M6", 73.070, 99.873], ["M6", 78.470, 99.873], ["M6", 83.870, 99.873],
  ["M6", 89.270, 99.873], ["M6", 94.670, 99.873], ["M6", 100.070, 99.873], ["M6", 105.470, 99.873],
  ["M6", 110.870, 99.873], ["M6", 116.270, 99.873], ["M6", 2.870, 105.273], ["M6", 8.270, 105.273],
  ["M6", 13.670, 105.273], ["M6", 19.070, 105.273], ["M6", 24.470, 105.273], ["M6", 29.870, 105.273],
  ["M6", 35.270, 105.273], ["M6", 40.670, 105.273], ["M6", 46.070, 105.273], ["M6", 51.470, 105.273],
  ["M6", 56.870, 105.273], ["M6", 62.270, 105.273], ["M6", 67.670, 105.273], ["M6", 73.070, 105.273],
  ["M6", 78.470, 105.273], ["M6", 83.870, 105.273], ["M6", 89.270, 105.273], ["M6", 94.670, 105.273],
  ["M6", 100.070, 105.273], ["M6", 105.470, 105.273], ["M6", 110.870, 105.273], ["M6", 116.270, 105.273],
  ["M6", 2.870, 110.673], ["M6", 8.270, 110.673], ["M6", 13.670, 110.673], ["M6", 19.070, 110.673],
  ["M6", 24.470, 110.673], ["M6", 29.870, 110.673], ["M6", 35.270, 110.673], ["M6", 40.670, 110.673],
  ["M6", 46.070, 110.673], ["M6", 51.470, 110.673], ["M6", 56.870, 110.673], ["M6", 62.270, 110.673],
  ["M6", 67.670, 110.673], ["M6", 73.070, 110.673], ["M6", 78.470, 110.673], ["M6", 83.870, 110.673],
  ["M6", 89.270, 110.673], ["M6", 94.670, 110.673], ["M6", 100.070, 110.673], ["M6", 105.470, 110.673],
  ["M6", 110.870, 110.673], ["M6", 116.270, 110.673], ["M6", 2.870, 116.073], ["M6", 8.270, 116.073],
  ["M6", 13.670, 116.073], ["M6", 19.070, 116.073], ["M6", 24.470, 116.073], ["M6", 29.870, 116.073],
  ["M6", 35.270, 116.073], ["M6", 40.670, 116.073], ["M6", 46.070, 116.073], ["M6", 51.470, 116.073],
  ["M6", 56.870, 116.073], ["M6", 62.270, 116.073], ["M6", 67.670, 116.073], ["M6", 73.070, 116.073],
  ["M6", 78.470, 116.073], ["M6", 83.870, 116.073], ["M6", 89.270, 116.073], ["M6", 94.670, 116.073],
  ["M6", 100.070, 116.073], ["M6", 105.470, 116.073], ["M6", 110.870, 116.073], ["M6", 116.270, 116.073],
]
