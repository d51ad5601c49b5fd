include = "signoff/iex_1250.limits.toml"
name = "iex_1250"
design = "eco/design_1250.json"
patience = 2

[vars]
build = "build/iex_1250"

[files]
synth = "$build/synth/iex_synth.v"
def = "$build/final/iex_final.def"
gds = "$build/final/iex_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_shift.sdc"]

# Budgets that the specification leaves to the implementation: scan ports in both modes, the
# functional ports while the chains shift, and the drivers of clocks and resets
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dispatch_*"
modes = ["shift"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "result_*"
modes = ["shift"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# Resets enter their own two-flop synchronizers: rst_n the core's, presetn one in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in the domain it resets"

# Control bits, one synchronizer each
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.control*", "u_apb.request_q*"]
reason = "lane enables and the counter request, from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.acknowledge_q*", "u_core_reset_sync.stage2*", "g_enable_sync*.u_sync.stage2*"]
reason = "counter acknowledge, core reset status and the lane enables as the core sees them, from clk into pclk"

# Words held across the counter handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index_q*", "u_apb.request_write_q*", "u_apb.preset_high*", "u_apb.staging*"]
reason = "counter index, direction and preset value, held while the request is up and used in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.hold_q*"]
reason = "counter copy, loaded with the acknowledge and read in pclk only behind the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

