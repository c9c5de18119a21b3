# fsync: implementation settings for sign-off
include = "signoff/fsync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fsync/1_synth.v"
odb = "build/fsync/6_final.odb"
gds = "build/fsync/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsync_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Scan ports in functional mode: the chains are still connected there, so the
# tester's shift budget applies to them as well
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
