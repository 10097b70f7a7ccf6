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

# PORTS
# The limits give no driver, load or AXI output budget. The AXI master samples
# the outputs on cfg_clk_out, so they get the inputs' 1.04 ns.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
output_ns = [0.0, 1.04]

# In functional mode the scan ports are still timed on core_clk, so that the
# flow repairs hold on the shift paths.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
