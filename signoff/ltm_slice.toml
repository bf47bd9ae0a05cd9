# Sign-off of the slice partition
include = "signoff/ltm_slice.limits.toml"
design = "designs/ltm_slice.json"

[files]
synth = "build/ltm_slice/1_synth.v"
odb = "build/ltm_slice/6_final.odb"
gds = "build/ltm_slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Power from the sustained workload alone, without the memory clear and the register dumps after it
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
