# otb_top, memory BIST mode
set sdc_mode mbist
source [file join [file dirname [info script]] otb_top.sdc]
