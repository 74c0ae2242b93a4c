# Judges a metal-only ECO of the slice, written by make slice-eco-metal:
#   signoff run signoff/qps_slice_eco.toml -D layout=qps_slice_eco --out DIR
# The ECO may change the slice's metal and via layers, M1, V1, M2, V2, M3, V3,
# M4, V4, M5, V5 and M6. The layers above M6 belong to the top and stay as
# they are.
include = "signoff/qps_slice.toml"
name = "qps_slice"

[frozen]
start = "build/qps_slice/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO on the spare cells keeps the base layers, the pins and the outline, and the layers above the slice's"
