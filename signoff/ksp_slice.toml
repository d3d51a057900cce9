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
