include = ["signoff/ksp_slice.limits.toml", "signoff/ksp_slice.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ksp_slice/1_synth.v"
odb = "build/ksp_slice/6_final.odb"
gds = "build/ksp_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksp_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the scan output gates are added after synthesis by the scan script"

# scan ports are idle in func (scan_en and scan_mode held at 0) and keep the shift mode's share of their clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# clock-domain crossings, as the specification's section on crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.refresh_seen", "u_ring_node.transfer_request", "u_ring_node.u_registers.refresh_request", "u_ring_node.u_registers.transfer_seen"]
reason = "request and acknowledge toggles of the ring-to-core and core-to-ring handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer_address", "u_ring_node.transfer_data"]
reason = "ring-to-core held data, taken in the core only once the synchronized request toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_registers.snapshot"]
reason = "core-to-ring snapshot of the core registers, held while the refresh toggle crosses and taken into the ring-side shadows only after it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1"]
reason = "core reset input into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_sync_ring.stage1"]
reason = "ring reset input into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_reset_sync_fab.stage1"]
reason = "fabric reset input into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stage2", "u_reset_sync_ring.stage2"]
reason = "each domain's synchronized reset level passed into the other domain's synchronizer, so that the ring node sees a core reset and the core a ring reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
reason = "the raw core reset also masks noc_in_valid and noc_out_ready as it asserts, so that no beat moves while the logic behind the port is in reset; every register it reaches is cleared by the synchronized reset in the next two cycles, and at release the synchronized reset still holds them for two cycles"

[[crossing]]
scheme = "other"
from = ["rst_ring_n"]
reason = "the raw ring reset also masks ring_in_valid as it asserts, so that no ring word is taken while the ring node is in reset; every register it reaches is cleared by the synchronized ring reset in the next two clk_ring cycles, and at release the synchronized reset still holds them for two cycles"
