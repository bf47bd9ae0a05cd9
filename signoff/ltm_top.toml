# Sign-off of the top level, with the eight slices as hardened blocks
include = "signoff/ltm_top.limits.toml"
design = "designs/ltm_top.json"

[files]
synth = "build/ltm_top/1_synth.v"
odb = "build/ltm_top/6_final.odb"
gds = "build/ltm_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# The slice's abstract views, written from its signed-off database
[[macro]]
name = "ltm_slice"
lef = "build/ltm_slice/views/ltm_slice.lef"
gds = "build/ltm_slice/6_final.gds"
lib = { slow = "build/ltm_slice/views/ltm_slice_slow.lib", typical = "build/ltm_slice/views/ltm_slice_typical.lib", fast = "build/ltm_slice/views/ltm_slice_fast.lib" }

# Power from the sustained workload's window alone
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
