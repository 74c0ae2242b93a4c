# Judges a metal-only ECO of the slice, written by make slice-eco-metal:
#   signoff run signoff/qps_slice_eco.toml -D layout=qps_slice_eco --out DIR
include = "signoff/qps_slice.toml"
name = "qps_slice"

[frozen]
start = "build/qps_slice/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "an ECO on the spare cells may change only metal and via layers up to M6"
