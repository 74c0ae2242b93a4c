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
  ["M6", 7.452, 3.057], ["M6", 12.852, 3.057], ["M6", 18.252, 3.057], ["M6", 23.652, 3.057],
  ["M6", 29.052, 3.057], ["M6", 34.452, 3.057], ["M6", 39.852, 3.057], ["M6", 45.252, 3.057],
  ["M6", 50.652, 3.057], ["M6", 56.052, 3.057], ["M6", 61.452, 3.057], ["M6", 66.852, 3.057],
  ["M6", 72.252, 3.057], ["M6", 77.652, 3.057], ["M6", 83.052, 3.057], ["M6", 88.452, 3.057],
  ["M6", 93.852, 3.057], ["M6", 99.252, 3.057], ["M6", 104.652, 3.057], ["M6", 110.052, 3.057],
  ["M6", 115.452, 3.057], ["M6", 7.452, 8.457], ["M6", 12.852, 8.457], ["M6", 18.252, 8.457],
  ["M6", 23.652, 8.457], ["M6", 29.052, 8.457], ["M6", 34.452, 8.457], ["M6", 39.852, 8.457],
  ["M6", 45.252, 8.457], ["M6", 50.652, 8.457], ["M6", 56.052, 8.457], ["M6", 61.452, 8.457],
  ["M6", 66.852, 8.457], ["M6", 72.252, 8.457], ["M6", 77.652, 8.457], ["M6", 83.052, 8.457],
  ["M6", 88.452, 8.457], ["M6", 93.852, 8.457], ["M6", 99.252, 8.457], ["M6", 104.652, 8.457],
  ["M6", 110.052, 8.457], ["M6", 115.452, 8.457], ["M6", 7.452, 13.857], ["M6", 12.852, 13.857],
  ["M6", 18.252, 13.857], ["M6", 23.652, 13.857], ["M6", 29.052, 13.857], ["M6", 34.452, 13.857],
  ["M6", 39.852, 13.857], ["M6", 45.252, 13.857], ["M6", 50.652, 13.857], ["M6", 56.052, 13.857],
  ["M6", 61.452, 13.857], ["M6", 66.852, 13.857], ["M6", 72.252, 13.857], ["M6", 77.652, 13.857],
  ["M6", 83.052, 13.857], ["M6", 88.452, 13.857], ["M6", 93.852, 13.857], ["M6", 99.252, 13.857],
  ["M6", 104.652, 13.857], ["M6", 110.052, 13.857], ["M6", 115.452, 13.857], ["M6", 7.452, 19.257],
  ["M6", 12.852, 19.257], ["M6", 18.252, 19.257], ["M6", 23.652, 19.257], ["M6", 29.052, 19.257],
  ["M6", 34.452, 19.257], ["M6", 39.852, 19.257], ["M6", 45.252, 19.257], ["M6", 50.652, 19.257],
  ["M6", 56.052, 19.257], ["M6", 61.452, 19.257], ["M6", 66.852, 19.257], ["M6", 72.252, 19.257],
  ["M6", 77.652, 19.257], ["M6", 83.052, 19.257], ["M6", 88.452, 19.257], ["M6", 93.852, 19.257],
  ["M6", 99.252, 19.257], ["M6", 104.652, 19.257], ["M6", 110.052, 19.257], ["M6", 115.452, 19.257],
  ["M6", 7.452, 24.657], ["M6", 12.852, 24.657], ["M6", 18.252, 24.657], ["M6", 23.652, 24.657],
  ["M6", 29.052, 24.657], ["M6", 34.452, 24.657], ["M6", 39.852, 24.657], ["M6", 45.252, 24.657],
  ["M6", 50.652, 24.657], ["M6", 56.052, 24.657], ["M6", 61.452, 24.657], ["M6", 66.852, 24.657],
  ["M6", 72.252, 24.657], ["M6", 77.652, 24.657], ["M6", 83.052, 24.657], ["M6", 88.452, 24.657],
  ["M6", 93.852, 24.657], ["M6", 99.252, 24.657], ["M6", 104.652, 24.657], ["M6", 110.052, 24.657],
  ["M6", 115.452, 24.657], ["M6", 7.452, 30.057], ["M6", 12.852, 30.057], ["M6", 18.252, 30.057],
  ["M6", 23.652, 30.057], ["M6", 29.052, 30.057], ["M6", 34.452, 30.057], ["M6", 39.852, 30.057],
  ["M6", 45.252, 30.057], ["M6", 50.652, 30.057], ["M6", 56.052, 30.057], ["M6", 61.452, 30.057],
  ["M6", 66.852, 30.057], ["M6", 72.252, 30.057], ["M6", 77.652, 30.057], ["M6", 83.052, 30.057],
  ["M6", 88.452, 30.057], ["M6", 93.852, 30.057], ["M6", 99.252, 30.057], ["M6", 104.652, 30.057],
  ["M6", 110.052, 30.057], ["M6", 115.452, 30.057], ["M6", 7.452, 35.457], ["M6", 12.852, 35.457],
  ["M6", 18.252, 35.457], ["M6", 23.652, 35.457], ["M6", 29.052, 35.457], ["M6", 34.452, 35.457],
  ["M6", 39.852, 35.457], ["M6", 45.252, 35.457], ["M6", 50.652, 35.457], ["M6", 56.052, 35.457],
  ["M6", 61.452, 35.457], ["M6", 66.852, 35.457], ["M6", 72.252, 35.457], ["M6", 77.652, 35.457],
  ["M6", 83.052, 35.457], ["M6", 88.452, 35.457], ["M6", 93.852, 35.457], ["M6", 99.252, 35.457],
  ["M6", 104.652, 35.457], ["M6", 110.052, 35.457], ["M6", 115.452, 35.457], ["M6", 7.452, 40.857],
  ["M6", 12.852, 40.857], ["M6", 18.252, 40.857], ["M6", 23.652, 40.857], ["M6", 29.052, 40.857],
  ["M6", 34.452, 40.857], ["M6", 39.852, 40.857], ["M6", 45.252, 40.857], ["M6", 50.652, 40.857],
  ["M6", 56.052, 40.857], ["M6", 61.452, 40.857], ["M6", 66.852, 40.857], ["M6", 72.252, 40.857],
  ["M6", 77.652, 40.857], ["M6", 83.052, 40.857], ["M6", 88.452, 40.857], ["M6", 93.852, 40.857],
  ["M6", 99.252, 40.857], ["M6", 104.652, 40.857], ["M6", 110.052, 40.857], ["M6", 115.452, 40.857],
  ["M6", 7.452, 46.257], ["M6", 12.852, 46.257], ["M6", 18.252, 46.257], ["M6", 23.652, 46.257],
  ["M6", 29.052, 46.257], ["M6", 34.452, 46.257], ["M6", 39.852, 46.257], ["M6", 45.252, 46.257],
  ["M6", 50.652, 46.257], ["M6", 56.052, 46.257], ["M6", 61.452, 46.257], ["M6", 66.852, 46.257],
  ["M6", 72.252, 46.257], ["M6", 77.652, 46.257], ["M6", 83.052, 46.257], ["M6", 88.452, 46.257],
  ["M6", 93.852, 46.257], ["M6", 99.252, 46.257], ["M6", 104.652, 46.257], ["M6", 110.052, 46.257],
  ["M6", 115.452, 46.257], ["M6", 7.452, 51.657], ["M6", 12.852, 51.657], ["M6", 18.252, 51.657],
  ["M6", 23.652, 51.657], ["M6", 29.052, 51.657], ["M6", 34.452, 51.657], ["M6", 39.852, 51.657],
  ["M6", 45.252, 51.657], ["M6", 50.652, 51.657], ["M6", 56.052, 51.657], ["M6", 61.452, 51.657],
  ["M6", 66.852, 51.657], ["M6", 72.252, 51.657], ["M6", 77.652, 51.657], ["M6", 83.052, 51.657],
  ["M6", 88.452, 51.657], ["M6", 93.852, 51.657], ["M6", 99.252, 51.657], ["M6", 104.652, 51.657],
  ["M6", 110.052, 51.657], ["M6", 115.452, 51.657], ["M6", 7.452, 57.057], ["M6", 12.852, 57.057],
  ["M6", 18.252, 57.057], ["M6", 23.652, 57.057], ["M6", 29.052, 57.057], ["M6", 34.452, 57.057],
  ["M6", 39.852, 57.057], ["M6", 45.252, 57.057], ["M6", 50.652, 57.057], ["M6", 56.052, 57.057],
  ["M6", 61.452, 57.057], ["M6", 66.852, 57.057], ["M6", 72.252, 57.057], ["M6", 77.652, 57.057],
  ["M6", 83.052, 57.057], ["M6", 88.452, 57.057], ["M6", 93.852, 57.057], ["M6", 99.252, 57.057],
  ["M6", 104.652, 57.057], ["M6", 110.052, 57.057], ["M6", 115.452, 57.057], ["M6", 7.452, 62.457],
  ["M6", 12.852, 62.457], ["M6", 18.252, 62.457], ["M6", 23.652, 62.457], ["M6", 29.052, 62.457],
  ["M6", 34.452, 62.457], ["M6", 39.852, 62.457], ["M6", 45.252, 62.457], ["M6", 50.652, 62.457],
  ["M6", 56.052, 62.457], ["M6", 61.452, 62.457], ["M6", 66.852, 62.457], ["M6", 72.252, 62.457],
  ["M6", 77.652, 62.457], ["M6", 83.052, 62.457], ["M6", 88.452, 62.457], ["M6", 93.852, 62.457],
  ["M6", 99.252, 62.457], ["M6", 104.652, 62.457], ["M6", 110.052, 62.457], ["M6", 115.452, 62.457],
  ["M6", 7.452, 67.857], ["M6", 12.852, 67.857], ["M6", 18.252, 67.857], ["M6", 23.652, 67.857],
  ["M6", 29.052, 67.857], ["M6", 34.452, 67.857], ["M6", 39.852, 67.857], ["M6", 45.252, 67.857],
  ["M6", 50.652, 67.857], ["M6", 56.052, 67.857], ["M6", 61.452, 67.857], ["M6", 66.852, 67.857],
  ["M6", 72.252, 67.857], ["M6", 77.652, 67.857], ["M6", 83.052, 67.857], ["M6", 88.452, 67.857],
  ["M6", 93.852, 67.857], ["M6", 99.252, 67.857], ["M6", 104.652, 67.857], ["M6", 110.052, 67.857],
  ["M6", 115.452, 67.857], ["M6", 7.452, 73.257], ["M6", 12.852, 73.257], ["M6", 18.252, 73.257],
  ["M6", 23.652, 73.257], ["M6", 29.052, 73.257], ["M6", 34.452, 73.257], ["M6", 39.852, 73.257],
  ["M6", 45.252, 73.257], ["M6", 50.652, 73.257], ["M6", 56.052, 73.257], ["M6", 61.452, 73.257],
  ["M6", 66.852, 73.257], ["M6", 72.252, 73.257], ["M6", 77.652, 73.257], ["M6", 83.052, 73.257],
  ["M6", 88.452, 73.257], ["M6", 93.852, 73.257], ["M6", 99.252, 73.257], ["M6", 104.652, 73.257],
  ["M6", 110.052, 73.257], ["M6", 115.452, 73.257], ["M6", 7.452, 78.657], ["M6", 12.852, 78.657],
  ["M6", 18.252, 78.657], ["M6", 23.652, 78.657], ["M6", 29.052, 78.657], ["M6", 34.452, 78.657],
  ["M6", 39.852, 78.657], ["M6", 45.252, 78.657], ["M6", 50.652, 78.657], ["M6", 56.052, 78.657],
  ["M6", 61.452, 78.657], ["M6", 66.852, 78.657], ["M6", 72.252, 78.657], ["M6", 77.652, 78.657],
  ["M6", 83.052, 78.657], ["M6", 88.452, 78.657], ["M6", 93.852, 78.657], ["M6", 99.252, 78.657],
  ["M6", 104.652, 78.657], ["M6", 110.052, 78.657], ["M6", 115.452, 78.657], ["M6", 7.452, 84.057],
  ["M6", 12.852, 84.057], ["M6", 18.252, 84.057], ["M6", 23.652, 84.057], ["M6", 29.052, 84.057],
  ["M6", 34.452, 84.057], ["M6", 39.852, 84.057], ["M6", 45.252, 84.057], ["M6", 50.652, 84.057],
  ["M6", 56.052, 84.057], ["M6", 61.452, 84.057], ["M6", 66.852, 84.057], ["M6", 72.252, 84.057],
  ["M6", 77.652, 84.057], ["M6", 83.052, 84.057], ["M6", 88.452, 84.057], ["M6", 93.852, 84.057],
  ["M6", 99.252, 84.057], ["M6", 104.652, 84.057], ["M6", 110.052, 84.057], ["M6", 115.452, 84.057],
  ["M6", 7.452, 89.457], ["M6", 12.852, 89.457], ["M6", 18.252, 89.457], ["M6", 23.652, 89.457],
  ["M6", 29.052, 89.457], ["M6", 34.452, 89.457], ["M6", 39.852, 89.457], ["M6", 45.252, 89.457],
  ["M6", 50.652, 89.457], ["M6", 56.052, 89.457], ["M6", 61.452, 89.457], ["M6", 66.852, 89.457],
  ["M6", 72.252, 89.457], ["M6", 77.652, 89.457], ["M6", 83.052, 89.457], ["M6", 88.452, 89.457],
  ["M6", 93.852, 89.457], ["M6", 99.252, 89.457], ["M6", 104.652, 89.457], ["M6", 110.052, 89.457],
  ["M6", 115.452, 89.457], ["M6", 7.452, 94.857], ["M6", 12.852, 94.857], ["M6", 18.252, 94.857],
  ["M6", 23.652, 94.857], ["M6", 29.052, 94.857], ["M6", 34.452, 94.857], ["M6", 39.852, 94.857],
  ["M6", 45.252, 94.857], ["M6", 50.652, 94.857], ["M6", 56.052, 94.857], ["M6", 61.452, 94.857],
  ["M6", 66.852, 94.857], ["M6", 72.252, 94.857], ["M6", 77.652, 94.857], ["M6", 83.052, 94.857],
  ["M6", 88.452, 94.857], ["M6", 93.852, 94.857], ["M6", 99.252, 94.857], ["M6", 104.652, 94.857],
  ["M6", 110.052, 94.857], ["M6", 115.452, 94.857], ["M6", 7.452, 100.257], ["M6", 12.852, 100.257],
  ["M6", 18.252, 100.257], ["M6", 23.652, 100.257], ["M6", 29.052, 100.257], ["M6", 34.452, 100.257],
  ["M6", 39.852, 100.257], ["M6", 45.252, 100.257], ["M6", 50.652, 100.257], ["M6", 56.052, 100.257],
  ["M6", 61.452, 100.257], ["M6", 66.852, 100.257], ["M6", 72.252, 100.257], ["M6", 77.652, 100.257],
  ["M6", 83.052, 100.257], ["M6", 88.452, 100.257], ["M6", 93.852, 100.257], ["M6", 99.252, 100.257],
  ["M6", 104.652, 100.257], ["M6", 110.052, 100.257], ["M6", 115.452, 100.257], ["M6", 7.452, 105.657],
  ["M6", 12.852, 105.657], ["M6", 18.252, 105.657], ["M6", 23.652, 105.657], ["M6", 29.052, 105.657],
  ["M6", 34.452, 105.657], ["M6", 39.852, 105.657], ["M6", 45.252, 105.657], ["M6", 50.652, 105.657],
  ["M6", 56.052, 105.657], ["M6", 61.452, 105.657], ["M6", 66.852, 105.657], ["M6", 72.252, 105.657],
  ["M6", 77.652, 105.657], ["M6", 83.052, 105.657], ["M6", 88.452, 105.657], ["M6", 93.852, 105.657],
  ["M6", 99.252, 105.657], ["M6", 104.652, 105.657], ["M6", 110.052, 105.657], ["M6", 115.452, 105.657],
  ["M6", 7.452, 111.057], ["M6", 12.852, 111.057], ["M6", 18.252, 111.057], ["M6", 23.652, 111.057],
  ["M6", 29.052, 111.057], ["M6", 34.452, 111.057], ["M6", 39.852, 111.057], ["M6", 45.252, 111.057],
  ["M6", 50.652, 111.057], ["M6", 56.052, 111.057], ["M6", 61.452, 111.057], ["M6", 66.852, 111.057],
  ["M6", 72.252, 111.057], ["M6", 77.652, 111.057], ["M6", 83.052, 111.057], ["M6", 88.452, 111.057],
  ["M6", 93.852, 111.057], ["M6", 99.252, 111.057], ["M6", 104.652, 111.057], ["M6", 110.052, 111.057],
  ["M6", 115.452, 111.057], ["M6", 7.452, 116.457], ["M6", 12.852, 116.457], ["M6", 18.252, 116.457],
  ["M6", 23.652, 116.457], ["M6", 29.052, 116.457], ["M6", 34.452, 116.457], ["M6", 39.852, 116.457],
  ["M6", 45.252, 116.457], ["M6", 50.652, 116.457], ["M6", 56.052, 116.457], ["M6", 61.452, 116.457],
  ["M6", 66.852, 116.457], ["M6", 72.252, 116.457], ["M6", 77.652, 116.457], ["M6", 83.052, 116.457],
  ["M6", 88.452, 116.457], ["M6", 93.852, 116.457], ["M6", 99.252, 116.457], ["M6", 104.652, 116.457],
  ["M6", 110.052, 116.457], ["M6", 115.452, 116.457],
]
sources.VSS = [
  ["M6", 3.140, 2.673], ["M6", 8.540, 2.673], ["M6", 13.940, 2.673], ["M6", 19.340, 2.673],
  ["M6", 24.740, 2.673], ["M6", 30.140, 2.673], ["M6", 35.540, 2.673], ["M6", 40.940, 2.673],
  ["M6", 46.340, 2.673], ["M6", 51.740, 2.673], ["M6", 57.140, 2.673], ["M6", 62.540, 2.673],
  ["M6", 67.940, 2.673], ["M6", 73.340, 2.673], ["M6", 78.740, 2.673], ["M6", 84.140, 2.673],
  ["M6", 89.540, 2.673], ["M6", 94.940, 2.673], ["M6", 100.340, 2.673], ["M6", 105.740, 2.673],
  ["M6", 111.140, 2.673], ["M6", 116.540, 2.673], ["M6", 3.140, 8.073], ["M6", 8.540, 8.073],
  ["M6", 13.940, 8.073], ["M6", 19.340, 8.073], ["M6", 24.740, 8.073], ["M6", 30.140, 8.073],
  ["M6", 35.540, 8.073], ["M6", 40.940, 8.073], ["M6", 46.340, 8.073], ["M6", 51.740, 8.073],
  ["M6", 57.140, 8.073], ["M6", 62.540, 8.073], ["M6", 67.940, 8.073], ["M6", 73.340, 8.073],
  ["M6", 78.740, 8.073], ["M6", 84.140, 8.073], ["M6", 89.540, 8.073], ["M6", 94.940, 8.073],
  ["M6", 100.340, 8.073], ["M6", 105.740, 8.073], ["M6", 111.140, 8.073], ["M6", 116.540, 8.073],
  ["M6", 3.140, 13.473], ["M6", 8.540, 13.473], ["M6", 13.940, 13.473], ["M6", 19.340, 13.473],
  ["M6", 24.740, 13.473], ["M6", 30.140, 13.473], ["M6", 35.540, 13.473], ["M6", 40.940, 13.473],
  ["M6", 46.340, 13.473], ["M6", 51.740, 13.473], ["M6", 57.140, 13.473], ["M6", 62.540, 13.473],
  ["M6", 67.940, 13.473], ["M6", 73.340, 13.473], ["M6", 78.740, 13.473], ["M6", 84.140, 13.473],
  ["M6", 89.540, 13.473], ["M6", 94.940, 13.473], ["M6", 100.340, 13.473], ["M6", 105.740, 13.473],
  ["M6", 111.140, 13.473], ["M6", 116.540, 13.473], ["M6", 3.140, 18.873], ["M6", 8.540, 18.873],
  ["M6", 13.940, 18.873], ["M6", 19.340, 18.873], ["M6", 24.740, 18.873], ["M6", 30.140, 18.873],
  ["M6", 35.540, 18.873], ["M6", 40.940, 18.873], ["M6", 46.340, 18.873], ["M6", 51.740, 18.873],
  ["M6", 57.140, 18.873], ["M6", 62.540, 18.873], ["M6", 67.940, 18.873], ["M6", 73.340, 18.873],
  ["M6", 78.740, 18.873], ["M6", 84.140, 18.873], ["M6", 89.540, 18.873], ["M6", 94.940, 18.873],
  ["M6", 100.340, 18.873], ["M6", 105.740, 18.873], ["M6", 111.140, 18.873], ["M6", 116.540, 18.873],
  ["M6", 3.140, 24.273], ["M6", 8.540, 24.273], ["M6", 13.940, 24.273], ["M6", 19.340, 24.273],
  ["M6", 24.740, 24.273], ["M6", 30.140, 24.273], ["M6", 35.540, 24.273], ["M6", 40.940, 24.273],
  ["M6", 46.340, 24.273], ["M6", 51.740, 24.273], ["M6", 57.140, 24.273], ["M6", 62.540, 24.273],
  ["M6", 67.940, 24.273], ["M6", 73.340, 24.273], ["M6", 78.740, 24.273], ["M6", 84.140, 24.273],
  ["M6", 89.540, 24.273], ["M6", 94.940, 24.273], ["M6", 100.340, 24.273], ["M6", 105.740, 24.273],
  ["M6", 111.140, 24.273], ["M6", 116.540, 24.273], ["M6", 3.140, 29.673], ["M6", 8.540, 29.673],
  ["M6", 13.940, 29.673], ["M6", 19.340, 29.673], ["M6", 24.740, 29.673], ["M6", 30.140, 29.673],
  ["M6", 35.540, 29.673], ["M6", 40.940, 29.673], ["M6", 46.340, 29.673], ["M6", 51.740, 29.673],
  ["M6", 57.140, 29.673], ["M6", 62.540, 29.673], ["M6", 67.940, 29.673], ["M6", 73.340, 29.673],
  ["M6", 78.740, 29.673], ["M6", 84.140, 29.673], ["M6", 89.540, 29.673], ["M6", 94.940, 29.673],
  ["M6", 100.340, 29.673], ["M6", 105.740, 29.673], ["M6", 111.140, 29.673], ["M6", 116.540, 29.673],
  ["M6", 3.140, 35.073], ["M6", 8.540, 35.073], ["M6", 13.940, 35.073], ["M6", 19.340, 35.073],
  ["M6", 24.740, 35.073], ["M6", 30.140, 35.073], ["M6", 35.540, 35.073], ["M6", 40.940, 35.073],
  ["M6", 46.340, 35.073], ["M6", 51.740, 35.073], ["M6", 57.140, 35.073], ["M6", 62.540, 35.073],
  ["M6", 67.940, 35.073], ["M6", 73.340, 35.073], ["M6", 78.740, 35.073], ["M6", 84.140, 35.073],
  ["M6", 89.540, 35.073], ["M6", 94.940, 35.073], ["M6", 100.340, 35.073], ["M6", 105.740, 35.073],
  ["M6", 111.140, 35.073], ["M6", 116.540, 35.073], ["M6", 3.140, 40.473], ["M6", 8.540, 40.473],
  ["M6", 13.940, 40.473], ["M6", 19.340, 40.473], ["M6", 24.740, 40.473], ["M6", 30.140, 40.473],
  ["M6", 35.540, 40.473], ["M6", 40.940, 40.473], ["M6", 46.340, 40.473], ["M6", 51.740, 40.473],
  ["M6", 57.140, 40.473], ["M6", 62.540, 40.473], ["M6", 67.940, 40.473], ["M6", 73.340, 40.473],
  ["M6", 78.740, 40.473], ["M6", 84.140, 40.473], ["M6", 89.540, 40.473], ["M6", 94.940, 40.473],
  ["M6", 100.340, 40.473], ["M6", 105.740, 40.473], ["M6", 111.140, 40.473], ["M6", 116.540, 40.473],
  ["M6", 3.140, 45.873], ["M6", 8.540, 45.873], ["M6", 13.940, 45.873], ["M6", 19.340, 45.873],
  ["M6", 24.740, 45.873], ["M6", 30.140, 45.873], ["M6", 35.540, 45.873], ["M6", 40.940, 45.873],
  ["M6", 46.340, 45.873], ["M6", 51.740, 45.873], ["M6", 57.140, 45.873], ["M6", 62.540, 45.873],
  ["M6", 67.940, 45.873], ["M6", 73.340, 45.873], ["M6", 78.740, 45.873], ["M6", 84.140, 45.873],
  ["M6", 89.540, 45.873], ["M6", 94.940, 45.873], ["M6", 100.340, 45.873], ["M6", 105.740, 45.873],
  ["M6", 111.140, 45.873], ["M6", 116.540, 45.873], ["M6", 3.140, 51.273], ["M6", 8.540, 51.273],
  ["M6", 13.940, 51.273], ["M6", 19.340, 51.273], ["M6", 24.740, 51.273], ["M6", 30.140, 51.273],
  ["M6", 35.540, 51.273], ["M6", 40.940, 51.273], ["M6", 46.340, 51.273], ["M6", 51.740, 51.273],
  ["M6", 57.140, 51.273], ["M6", 62.540, 51.273], ["M6", 67.940, 51.273], ["M6", 73.340, 51.273],
  ["M6", 78.740, 51.273], ["M6", 84.140, 51.273], ["M6", 89.540, 51.273], ["M6", 94.940, 51.273],
  ["M6", 100.340, 51.273], ["M6", 105.740, 51.273], ["M6", 111.140, 51.273], ["M6", 116.540, 51.273],
  ["M6", 3.140, 56.673], ["M6", 8.540, 56.673], ["M6", 13.940, 56.673], ["M6", 19.340, 56.673],
  ["M6", 24.740, 56.673], ["M6", 30.140, 56.673], ["M6", 35.540, 56.673], ["M6", 40.940, 56.673],
  ["M6", 46.340, 56.673], ["M6", 51.740, 56.673], ["M6", 57.140, 56.673], ["M6", 62.540, 56.673],
  ["M6", 67.940, 56.673], ["M6", 73.340, 56.673], ["M6", 78.740, 56.673], ["M6", 84.140, 56.673],
  ["M6", 89.540, 56.673], ["M6", 94.940, 56.673], ["M6", 100.340, 56.673], ["M6", 105.740, 56.673],
  ["M6", 111.140, 56.673], ["M6", 116.540, 56.673], ["M6", 3.140, 62.073], ["M6", 8.540, 62.073],
  ["M6", 13.940, 62.073], ["M6", 19.340, 62.073], ["M6", 24.740, 62.073], ["M6", 30.140, 62.073],
  ["M6", 35.540, 62.073], ["M6", 40.940, 62.073], ["M6", 46.340, 62.073], ["M6", 51.740, 62.073],
  ["M6", 57.140, 62.073], ["M6", 62.540, 62.073], ["M6", 67.940, 62.073], ["M6", 73.340, 62.073],
  ["M6", 78.740, 62.073], ["M6", 84.140, 62.073], ["M6", 89.540, 62.073], ["M6", 94.940, 62.073],
  ["M6", 100.340, 62.073], ["M6", 105.740, 62.073], ["M6", 111.140, 62.073], ["M6", 116.540, 62.073],
  ["M6", 3.140, 67.473], ["M6", 8.540, 67.473], ["M6", 13.940, 67.473], ["M6", 19.340, 67.473],
  ["M6", 24.740, 67.473], ["M6", 30.140, 67.473], ["M6", 35.540, 67.473], ["M6", 40.940, 67.473],
  ["M6", 46.340, 67.473], ["M6", 51.740, 67.473], ["M6", 57.140, 67.473], ["M6", 62.540, 67.473],
  ["M6", 67.940, 67.473], ["M6", 73.340, 67.473], ["M6", 78.740, 67.473], ["M6", 84.140, 67.473],
  ["M6", 89.540, 67.473], ["M6", 94.940, 67.473], ["M6", 100.340, 67.473], ["M6", 105.740, 67.473],
  ["M6", 111.140, 67.473], ["M6", 116.540, 67.473], ["M6", 3.140, 72.873], ["M6", 8.540, 72.873],
  ["M6", 13.940, 72.873], ["M6", 19.340, 72.873], ["M6", 24.740, 72.873], ["M6", 30.140, 72.873],
  ["M6", 35.540, 72.873], ["M6", 40.940, 72.873], ["M6", 46.340, 72.873], ["M6", 51.740, 72.873],
  ["M6", 57.140, 72.873], ["M6", 62.540, 72.873], ["M6", 67.940, 72.873], ["M6", 73.340, 72.873],
  ["M6", 78.740, 72.873], ["M6", 84.140, 72.873], ["M6", 89.540, 72.873], ["M6", 94.940, 72.873],
  ["M6", 100.340, 72.873], ["M6", 105.740, 72.873], ["M6", 111.140, 72.873], ["M6", 116.540, 72.873],
  ["M6", 3.140, 78.273], ["M6", 8.540, 78.273], ["M6", 13.940, 78.273], ["M6", 19.340, 78.273],
  ["M6", 24.740, 78.273], ["M6", 30.140, 78.273], ["M6", 35.540, 78.273], ["M6", 40.940, 78.273],
  ["M6", 46.340, 78.273], ["M6", 51.740, 78.273], ["M6", 57.140, 78.273], ["M6", 62.540, 78.273],
  ["M6", 67.940, 78.273], ["M6", 73.340, 78.273], ["M6", 78.740, 78.273], ["M6", 84.140, 78.273],
  ["M6", 89.540, 78.273], ["M6", 94.940, 78.273], ["M6", 100.340, 78.273], ["M6", 105.740, 78.273],
  ["M6", 111.140, 78.273], ["M6", 116.540, 78.273], ["M6", 3.140, 83.673], ["M6", 8.540, 83.673],
  ["M6", 13.940, 83.673], ["M6", 19.340, 83.673], ["M6", 24.740, 83.673], ["M6", 30.140, 83.673],
  ["M6", 35.540, 83.673], ["M6", 40.940, 83.673], ["M6", 46.340, 83.673], ["M6", 51.740, 83.673],
  ["M6", 57.140, 83.673], ["M6", 62.540, 83.673], ["M6", 67.940, 83.673], ["M6", 73.340, 83.673],
  ["M6", 78.740, 83.673], ["M6", 84.140, 83.673], ["M6", 89.540, 83.673], ["M6", 94.940, 83.673],
  ["M6", 100.340, 83.673], ["M6", 105.740, 83.673], ["M6", 111.140, 83.673], ["M6", 116.540, 83.673],
  ["M6", 3.140, 89.073], ["M6", 8.540, 89.073], ["M6", 13.940, 89.073], ["M6", 19.340, 89.073],
  ["M6", 24.740, 89.073], ["M6", 30.140, 89.073], ["M6", 35.540, 89.073], ["M6", 40.940, 89.073],
  ["M6", 46.340, 89.073], ["M6", 51.740, 89.073], ["M6", 57.140, 89.073], ["M6", 62.540, 89.073],
  ["M6", 67.940, 89.073], ["M6", 73.340, 89.073], ["M6", 78.740, 89.073], ["M6", 84.140, 89.073],
  ["M6", 89.540, 89.073], ["M6", 94.940, 89.073], ["M6", 100.340, 89.073], ["M6", 105.740, 89.073],
  ["M6", 111.140, 89.073], ["M6", 116.540, 89.073], ["M6", 3.140, 94.473], ["M6", 8.540, 94.473],
  ["M6", 13.940, 94.473], ["M6", 19.340, 94.473], ["M6", 24.740, 94.473], ["M6", 30.140, 94.473],
  ["M6", 35.540, 94.473], ["M6", 40.940, 94.473], ["M6", 46.340, 94.473], ["M6", 51.740, 94.473],
  ["M6", 57.140, 94.473], ["M6", 62.540, 94.473], ["M6", 67.940, 94.473], ["M6", 73.340, 94.473],
  ["M6", 78.740, 94.473], ["M6", 84.140, 94.473], ["M6", 89.540, 94.473], ["M6", 94.940, 94.473],
  ["M6", 100.340, 94.473], ["M6", 105.740, 94.473], ["M6", 111.140, 94.473], ["M6", 116.540, 94.473],
  ["M6", 3.140, 99.873], ["M6", 8.540, 99.873], ["M6", 13.940, 99.873], ["M6", 19.340, 99.873],
  ["M6", 24.740, 99.873], ["M6", 30.140, 99.873], ["M6", 35.540, 99.873], ["M6", 40.940, 99.873],
  ["M6", 46.340, 99.873], ["M6", 51.740, 99.873], ["M6", 57.140, 99.873], ["M6", 62.540, 99.873],
  ["M6", 67.940, 99.873], ["M6", 73.340, 99.873], ["M6", 78.740, 99.873], ["M6", 84.140, 99.873],
  ["M6", 89.540, 99.873], ["M6", 94.940, 99.873], ["M6", 100.340, 99.873], ["M6", 105.740, 99.873],
  ["M6", 111.140, 99.873], ["M6", 116.540, 99.873], ["M6", 3.140, 105.273], ["M6", 8.540, 105.273],
  ["M6", 13.940, 105.273], ["M6", 19.340, 105.273], ["M6", 24.740, 105.273], ["M6", 30.140, 105.273],
  ["M6", 35.540, 105.273], ["M6", 40.940, 105.273], ["M6", 46.340, 105.273], ["M6", 51.740, 105.273],
  ["M6", 57.140, 105.273], ["M6", 62.540, 105.273], ["M6", 67.940, 105.273], ["M6", 73.340, 105.273],
  ["M6", 78.740, 105.273], ["M6", 84.140, 105.273], ["M6", 89.540, 105.273], ["M6", 94.940, 105.273],
  ["M6", 100.340, 105.273], ["M6", 105.740, 105.273], ["M6", 111.140, 105.273], ["M6", 116.540, 105.273],
  ["M6", 3.140, 110.673], ["M6", 8.540, 110.673], ["M6", 13.940, 110.673], ["M6", 19.340, 110.673],
  ["M6", 24.740, 110.673], ["M6", 30.140, 110.673], ["M6", 35.540, 110.673], ["M6", 40.940, 110.673],
  ["M6", 46.340, 110.673], ["M6", 51.740, 110.673], ["M6", 57.140, 110.673], ["M6", 62.540, 110.673],
  ["M6", 67.940, 110.673], ["M6", 73.340, 110.673], ["M6", 78.740, 110.673], ["M6", 84.140, 110.673],
  ["M6", 89.540, 110.673], ["M6", 94.940, 110.673], ["M6", 100.340, 110.673], ["M6", 105.740, 110.673],
  ["M6", 111.140, 110.673], ["M6", 116.540, 110.673], ["M6", 3.140, 116.073], ["M6", 8.540, 116.073],
  ["M6", 13.940, 116.073], ["M6", 19.340, 116.073], ["M6", 24.740, 116.073], ["M6", 30.140, 116.073],
  ["M6", 35.540, 116.073], ["M6", 40.940, 116.073], ["M6", 46.340, 116.073], ["M6", 51.740, 116.073],
  ["M6", 57.140, 116.073], ["M6", 62.540, 116.073], ["M6", 67.940, 116.073], ["M6", 73.340, 116.073],
  ["M6", 78.740, 116.073], ["M6", 84.140, 116.073], ["M6", 89.540, 116.073], ["M6", 94.940, 116.073],
  ["M6", 100.340, 116.073], ["M6", 105.740, 116.073], ["M6", 111.140, 116.073], ["M6", 116.540, 116.073],
]
