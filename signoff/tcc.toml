include = "signoff/tcc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tcc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tcc/base/6_final.odb"
gds = "build/flow/results/asap7/tcc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/tcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tcc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low and leaves scan_in unread"
