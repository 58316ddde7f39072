# otb_slice, functional mode
set sdc_mode func
source [file join [file dirname [info script]] otb_slice.sdc]
