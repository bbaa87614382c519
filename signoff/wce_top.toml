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
lib = { slow = "build/wce_tile/abstract/wce_tile_slow.lib", typical = "build/wce_tile/abstract/wce_tile_typical.lib", fast = "build/wce_tile/abstract/wce_tile_fast.lib" }

# Port budgets that the specification leaves to the implementation: scan ports at 40 %
# of the period, and the stream and ring budgets again in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the scan ports with outputs tied low"

# Raw resets
# Shift mode is not searched for crossings, so the resets are listed for func alone and shift has
# no entries of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_pipeline.u_sync_core_reset.meta", "u_ring_node.u_sync_core_reset.meta"]
modes = ["func"]
reason = "rst_n reaches only two wce_sync chains of plain flops: u_reset_pipeline on clk, which starts the core reset pipeline, and u_ring_node on ring_clk, which clears the ring half of the crossing and answers busy while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_sync_ring_reset.meta", "u_config.u_sync_ring_reset.meta"]
modes = ["func"]
reason = "ring_rst_n reaches only two wce_sync chains of plain flops: u_ring_node on ring_clk, which resets the ring node, and u_config on clk, which clears the core half of the crossing"

# Request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle"]
to = ["u_config.u_sync_request.meta"]
reason = "The ring node inverts request_toggle once for each core access and launches no other access until the acknowledge returns. u_sync_request brings the level to clk, where it is compared with request_seen."

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge_toggle"]
to = ["u_ring_node.u_sync_acknowledge.meta"]
reason = "The configuration inverts acknowledge_toggle once for each request that it executes. u_sync_acknowledge brings the level to ring_clk, where it is compared with acknowledge_seen."

# Request fields and read data
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "The request fields are loaded at or before the ring_clk edge that inverts request_toggle and are held until the acknowledge returns. The core reads them only through request_event (the synchronized toggle against request_seen), in the enables of u_gate_read, u_gate_layer and u_gate_windows and in the job_start input."

[[crossing]]
scheme = "qualified"
from = ["u_config.acknowledge_data"]
to = ["u_ring_node.g_held[*].entry_data"]
reason = "acknowledge_data is loaded at the clk edge that inverts acknowledge_toggle and is held until the next read request. The ring node takes it into the held entry of the read's register, through that entry's u_gate_held, whose enable is the synchronized acknowledge against acknowledge_seen, a read, and the entry decoded from the request's address."

# Long job
# A job of 16,385 windows takes about 790,000 cycles, so it runs in a bench of its own, outside
# the twelve runs that the gate-level simulation repeats. It is the only run that carries the
# readout's window count past bit 13.
[[extra_bench]]
top = "wce_tb"
files = ["tb/fakeram_256x128.sv", "tb/fakeram7_256x256.sv", "tb/wce_tb.sv"]
plusargs = ["+test=long"]
