# Mersin-WCE tile: sign-off configuration
include = "signoff/wce_tile.limits.toml"
design = "designs/wce_tile.json"

[files]
synth = "build/wce_tile/orfs/results/asap7/wce_tile/base/1_2_yosys.v"
odb = "build/wce_tile/final.odb"
gds = "build/wce_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wce_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wce_tile.sdc"]

# Port budgets derived from the top's spine paths (specification, Budgets)
[[timing.port]]
name = "*"
input_ns = [0.02, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 21

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the scan ports with outputs tied low"
