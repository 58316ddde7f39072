# Scan twins for every flop

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  utl::error FLW 901 "scan_en drives nothing, so the scan flops cannot get an enable"
}

# Only DFFHQN has a scan twin in ASAP7 (SDFH, with the same D, CLK and QN).
# Any other register could not join a chain, so it stops the run. SI stays
# open until the chains are stitched after placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt] } {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set touch [$inst isDoNotTouch]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    $scan_inst setDoNotTouch $touch
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    lappend refused "[$inst getName] ($master_name)"
  }
}

if { [llength $refused] > 0 } {
  foreach item [lrange $refused 0 19] {
    puts "  no scan twin: $item"
  }
  utl::error FLW 902 "[llength $refused] registers have no scan twin"
}
puts "Scan swap: $swapped flops now SDFH"
