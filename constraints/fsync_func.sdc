# fsync functional mode

set core_period 1000
set ctrl_period 2500
set scan_enable 0
set symbol_in_max 400
set symbol_out_max 450
set control_max 1250

source [file join [file dirname [info script]] fsync_common.sdc]
