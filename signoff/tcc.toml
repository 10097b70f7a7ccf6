include = ["signoff/tcc.limits.toml", "flow/power/feeds.toml"]
design = "design.json"
patience = 4

# The flow's build folder under build/, so that a run in another folder can be judged with -D work=NAME
[vars]
work = "flow"

[files]
synth = "build/$work/results/asap7/tcc/base/1_2_yosys.v"
odb = "build/$work/results/asap7/tcc/base/6_final.odb"
gds = "build/$work/results/asap7/tcc/base/6_final.gds"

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

# CLOCK-DOMAIN CROSSINGS
# The last flop of the DAQ domain's chain drives a scan output, which is read
# only in shift mode, where every chain runs on scan_clk.
[[crossing]]
scheme = "other"
from = ["u_readout.*"]
to = ["scan_out"]
reason = "scan chain output of the daq_clk chain; shifted only on scan_clk in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_readout.write_gray_q", "u_readout.read_gray_q", "u_readout.read_pointer_q[4]",
        "u_readout.core_request_q", "u_readout.core_answer_q", "u_readout.daq_request_q", "u_readout.daq_answer_q"]
reason = "readout FIFO Gray pointers and the pointer-clear handshake, two-stage synchronizers each way (synthesis shares the read pointer's top bit with its Gray code)"

[[crossing]]
scheme = "qualified"
from = ["u_readout.fifo_q"]
reason = "a FIFO word and the Gray write pointer change at the same core_clk edge, but the DAQ side reads a word only below its copy of the pointer, which arrives through a two-stage daq_clk synchronizer, and every core_clk to daq_clk path is bounded to one core_clk period, so the word has settled before the pointer that admits it is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "daq_rst_n"]
reason = "core_rst_n and daq_rst_n are asserted asynchronously and released through two-stage synchronizers, and core_rst_n also clears the divider through its own synchronizer; cfg_rst_n passes both ways through one two-stage synchronizer on core_clk"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is always 0"
