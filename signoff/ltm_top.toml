# Sign-off of the top level, with the eight slices as hardened blocks
include = "signoff/ltm_top.limits.toml"
design = "designs/ltm_top.json"

# Modes: the crossing constraints of the register port hold in both
[[mode]]
name = "func"
sdc = ["constraints/ltm_top_func.sdc", "constraints/ltm_top_async.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_top_shift.sdc", "constraints/ltm_top_async.sdc"]

# Scan ports, the project's own budgets: in func the register domain's chain takes the register
# port's budget and the other chains the event lanes'; in shift every port takes 30% of the period.
[[timing.port]]
name = ["scan_in[67]", "scan_out[67]"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports stand in the RTL with the top's own outputs tied low until the flow stitches the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["exp_tlast"]
reason = "every beat ends a transfer, so the interface specification holds exp_tlast high"

# Clock domain crossings, all in the register port (see the specification, Clocks, reset and test)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack", "u_reg_port.request"]
reason = "the four-phase request and acknowledge between reg_clk and clk, each through a two-stage ltm_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_handshake_reset_sync.first", "u_reg_port.u_reg_reset_sync.first"]
reason = "the register-domain reset pin, asserted asynchronously and released through its synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
reason = "the core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata", "u_reg_port.core_error"]
reason = "held in the core domain from before the acknowledge rises until the request falls, and read on reg_clk only after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_wdata", "u_reg_port.hold_addr"]
reason = "loaded on reg_clk with the request and held until the acknowledge returns, and read on clk only after the request has passed its synchronizer"

# The final database is the hold and slew repair's; its start is extracted with -D top_final=... A run of the
# flow in another build folder names its synthesis with -D top_base=...
[vars]
top_final = "build/ltm_top/results/asap7/ltm_top/timingfix"
top_base = "build/ltm_top/results/asap7/ltm_top/base"

[files]
synth = "$top_base/1_2_yosys.v"
odb = "$top_final/6_final.odb"
gds = "$top_final/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# The slice's abstract views, written from its signed-off database
[[macro]]
name = "ltm_slice"
lef = "build/views/ltm_slice.lef"
gds = "build/ltm_slice/results/asap7/ltm_slice/clockfix/6_final.gds"
lib = { slow = "build/views/ltm_slice_slow.lib", typical = "build/views/ltm_slice_typical.lib", fast = "build/views/ltm_slice_fast.lib" }

# Power from the sustained workload's window alone
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
