include = ["signoff/iex.limits.toml", "signoff/iex_rev1.except.toml"]
name = "iex_rev1"
design = "eco/design.json"
patience = 2

[vars]
build = "build/iex"

[files]
synth = "$build/rev1/synth/iex_synth.v"
def = "$build/rev1/final/iex_final.def"
gds = "$build/rev1/final/iex_final.gds"

# Goals of the ECO
# No cell of release 1.1's layout moves, and the ECO adds no more cells than the new netlist's
# cones of the changed registers hold, 3,407 as scripts/eco/cone_patch.py counts them, and the
# new register of the hold word.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3408

# Revision 1 is an ECO on release 1.1's routed layout
[frozen]
start = "$build/final/iex_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision 1 adds the new cones of the counters and of the APB block's read data, error and read register, and the hold word's new register, to release 1.1's layout, whose ports, pins, clock tree and placed cells stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/iex_func.sdc"]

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

