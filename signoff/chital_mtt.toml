# Chital-MTT sign-off configuration
include = "signoff/chital_mtt.limits.toml"
design = "design.json"
patience = 4

# The flow's output folder; make passes its own with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/chital_mtt_func.sdc", "constraints/chital_mtt_func_scan.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "scan_shift"
sdc = ["constraints/chital_mtt_scan_shift.sdc"]

# Macros without a usable kit model
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; scan_en and test_mode are 0 in functional mode"

# Clock and reset pins take the request ports' driver and load
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan chain ends in functional mode
# The chains begin and end on functional flops, so their ports keep a budget in this mode too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz: every port gets a quarter of the period
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Constant outputs that the interface defines
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read fetches one aligned 32-byte beat: the low address bits are 0, the length is one beat of 32 bytes, the burst is INCR"

[[allow]]
what = "constant_output"
names = ["axi_arid[3]", "axi_arid[4]"]
reason = "read IDs number the walk slots, and eight slots need only the three low bits"

[[allow]]
what = "constant_output"
names = ["txrsp_data[13]", "rxrsp_data[13]", "txrsp_data[79]", "txrsp_data[80]", "txrsp_data[81]", "txrsp_data[82]", "txrsp_data[83]", "txrsp_data[84]", "txrsp_data[85]", "rxrsp_data[79]", "rxrsp_data[80]", "rxrsp_data[81]", "rxrsp_data[82]", "rxrsp_data[83]", "rxrsp_data[84]", "rxrsp_data[85]"]
reason = "status codes fit in three of the four status bits, and a granted length of at most 4,096 bytes leaves the top seven bits of the length field at 0"

# Inputs the design does not need
[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat, so the last flag carries no information"

# Command and status crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.request", "u_cdc.snapshot_acknowledge", "u_cdc.snapshot_request"]
reason = "four-phase request and acknowledge of the command and status handshakes, each through a two-flop mtt_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_reset_sync.second_stage"]
reason = "the APB side's reset state, taken into the core through u_cdc.u_apb_alive_sync, which gates command takes and resets the core side of the status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_opcode", "u_cdc.hold_arg0", "u_cdc.hold_arg1", "u_cdc.hold_arg2"]
reason = "command words held on pclk from the request until the acknowledge returns; the core loads them on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
reason = "status word loaded on clk only by the snapshot handshake, on the edge that raises the acknowledge, and steady until the request has fallen and risen again, so it has settled when the APB side copies it on its synchronised acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted without a clock and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset, asserted without a clock and released through u_apb.u_reset_sync"
