# Synthesis settings

set synth_top fsync
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_clock_ps 1000
set synth_abc_load_ff 3.9
# SLVT is left to timing repair, which keeps it well under a quarter of the cells
set synth_dont_use {*_ASAP7_75t_SL}
