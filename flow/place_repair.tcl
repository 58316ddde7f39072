# Settings of the place-and-route tool that are its own, kept in the design
if { [info exists ::env(PNR_TOOL_TCL)] } {
  source $::env(PNR_TOOL_TCL)
}

# The detailed placement step does not read the barred cells, and without
# them repair took 32,000 of the platform's thin cells into the slice.
set_dont_use $::env(DONT_USE_CELLS)

# Hold buffers are delay cells and wait for hold repair after the tree. Left
# free here, setup repair's area recovery made HB1xp67 of 1,034 of the
# slice's 1,555 output port buffers, 303 of them on the node chain's outputs.
set_dont_use {HB*_ASAP7*}

# The port buffers and the output registers beside them, held through
# global placement (port_buffers.tcl), come free for sizing; the tool's
# settings keep the buffers. The up ready registers, which stand behind an
# inverter, stay held: freed, one moved 27 um from its pin, and its input
# path from the upstream slice missed by 44 ps.
if { [info exists ::env(PORT_BUFFER_CELL)] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] && [[$inst getMaster] getName] == $::env(PORT_BUFFER_CELL) } {
      $inst setDoNotTouch 0
      if { [$inst getPlacementStatus] == "FIRM" } {
        $inst setPlacementStatus PLACED
      }
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        set driver [$iterm getInst]
        if { [$iterm isOutputSignal] && [[$driver getMaster] isSequential]
             && [$driver getPlacementStatus] == "FIRM" } {
          $driver setPlacementStatus PLACED
        }
      }
    }
  }
}

# Scan chains by the global placement's locations
# Stitched before global placement, the chains of the top pulled 3,246 of
# the node unit's flops out of the east end along the south band (each chain
# runs from its slice to the east end and back to the west edge), and placed
# setup missed by 1.25 ns.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
detailed_placement

# Slew on the scan enable's tree
# The constraints hold scan_en by case analysis in every mode, and timing
# gives a constant net no slew, so no repair saw its tree: the routed top
# had hold buffers on it and slews up to 0.45 ns. It is repaired here with
# the port free, and the constraints are read again after it.
unset_case_analysis [get_ports -quiet scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
source $::env(FLOW_SDC_FILE)

# Setup repair on the legal placement
# Synthesis sized the netlist for its own wire estimate. Sizing and buffering
# once more on the placed wires takes a good part of the miss back before the
# clock tree is built. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# The repair lowers thresholds freely. Cells with slack to spare go back up
# until the SLVT share is under its limit, and a second repair, which may no
# longer choose SLVT cells, mends what that costs.
source $::env(FLOW_SCRIPTS)/vt_trim.tcl
source $::env(FLOW_SCRIPTS)/vt_limit.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)


# The soft blockages that kept the global placer out of channels have done
# their work, and DEF cannot state a blockage that is both soft and partial.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
  }
}

# legalize the new and resized cells
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
