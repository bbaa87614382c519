# Mersin-WCE top level: sign-off configuration
include = "signoff/wce_top.limits.toml"
design = "designs/wce_top.json"
patience = 4

[files]
synth = "build/wce_top/1_synth.v"
odb = "build/wce_top/final.odb"
gds = "build/wce_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wce_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name = "wce_tile"
lef = "build/wce_tile/abstract/wce_tile.lef"
gds = "build/wce_tile/final.gds"
lib = { slow = "build/wce_tile/abstract/wce_tile_slow.lib", fast = "build/wce_tile/abstract/wce_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the scan ports with outputs tied low"
