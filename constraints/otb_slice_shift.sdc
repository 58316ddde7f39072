# otb_slice, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] otb_slice.sdc]
