# fsync: implementation settings for sign-off
include = "signoff/fsync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fsync/1_synth.v"
odb = "build/fsync/8_final.odb"
gds = "build/fsync/8_final.gds"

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

# Crossings between clk and ctrl_clk, and the asynchronous resets

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.u_sync_stage1", "u_core_rst_sync.u_sync_stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_ctrl_rst_sync.u_sync_stage1", "u_ctrl_rst_sync.u_sync_stage2"]
modes = ["func"]
reason = "control reset pin, asserted asynchronously and released through the two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.parser.request", "u_cfg.acknowledge", "u_cfg.core_active"]
reason = "request and acknowledge of the register handshake, and the core's out-of-reset flag, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.access_write", "u_cfg.access_address", "u_cfg.access_data", "u_cfg.access_first"]
to = ["u_cfg.regs.hold_write", "u_cfg.regs.hold_address", "u_cfg.regs.hold_data", "u_cfg.regs.hold_first"]
reason = "held stable from before the request rises until the acknowledge is seen, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.parser.read_data"]
to = ["u_cfg.parser.words"]
reason = "read data held by the core from before the acknowledge rises until the request falls, and taken only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.parser.served"]
to = ["u_cfg.parser.answer_served"]
reason = "the core's served or refused answer, settled on the clock on which the acknowledge rises and held until the request falls, and taken only on the synchronized acknowledge"

# Scan flops and their chains are made after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop but the reset synchronizers for a scan flop and stitches the 16 chains after placement"
