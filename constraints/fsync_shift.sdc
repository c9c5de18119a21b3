# fsync scan shift mode, both clock ports at the 100 MHz shift clock

set core_period 10000
set ctrl_period 10000
set scan_enable 1
set symbol_in_max 4000
set symbol_out_max 4000
set control_max 4000

source [file join [file dirname [info script]] fsync_common.sdc]
