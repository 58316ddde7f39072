# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCE_LIST [BLACK_BOXES [BLOCK_LIBS]]
lassign $argv top out sdc source_list black_boxes block_libs
file mkdir $out
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# libraries: slow corner, every threshold but the SRAM one, macros last
# SLVT stays a small share because its leakage is priced; the cell count
# script holds it to the specification's cap after each run.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
foreach block_lib $block_libs {
  read_liberty $block_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# cells
# The platform's own list (thin cells, scan flops and clock gates), then the
# flops that have no scan twin of the same output polarity, falling-edge and
# asynchronous flops, and latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*}
# The slice also goes without the full adder FAx1, which comes in one weak
# size: its chains (about 50 ps a stage at SS) made the moments unit's
# carry-save rows the worst paths, and without it the routed slice went from
# -72.3 ps (TNS -24.6 ns) to -38.3 ps (-7.7 ns) for 8% more cells. The gates
# with three transistors in series on both sides (AO33*, OA33*) and the
# five-input AND and OR then led the pointer table's paths at 95 to 134 ps
# each under 14 fF; without them the TNS went from -5.2 to -3.7 ns. The top
# keeps them: its node unit grew by 4,800 cells without them, spilled 1,119
# flops out of the east end, and global routing overflowed there.
if { $top eq "otb_slice" } {
  set_dont_use {FAx1_ASAP7* AO33*_ASAP7* OA33*_ASAP7* AND5*_ASAP7* OR5*_ASAP7*}
}
# The clock gate wrapper places ICGx2 itself, and no gates are inferred: an
# inferred gate would leave its test enable off scan_en and stop the shift.
unset_dont_use ICGx2_ASAP7_75t_*

# sources
set files {}
foreach line [split [string trim [read [set list [open $source_list]]]] "\n"] {
  lappend files $line
}
close $list
set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files

# Registers keep their names, values and polarity so that equivalence and
# sign-off's register-by-register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# The slice is built at high effort: at the default one its clock was
# estimated 121 ps short (FLOW-042), and its moments unit took a ripple
# carry chain of 25 majority gates; at high effort the estimate is 63 ps
# short with 1,500 fewer cells.
set effort [expr { $top eq "otb_slice" ? "high" : "medium" }]
synthesize -effort $effort -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_checks -to [all_registers -clock $name] -path_count 3 > $out/paths_$name.txt
}

write_netlist $out/$top.v
