# Constraints of one mode (HANDOFF_MODE) as the routed level reads them

# The committed constraints count port budgets from the registers' mean clock
# arrival through a helper script. Written out on the routed tree and
# extracted wires, each budget names its reference register, so the file
# needs no helper.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# write_sdc names the first corner's library in every driving cell. The name
# is dropped, so that each corner's own buffer drives the ports.
set out $::env(HANDOFF_SDC_OUT)
file mkdir [file dirname $out]
write_sdc -no_timestamp $out.new
set file [open $out.new]
set text [read $file]
close $file
set file [open $out w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
file delete $out.new
