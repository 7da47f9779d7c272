set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(FLOW_SCRIPTS)/diodes.tcl
set eco $::env(ECO_BUILD)
open_stage $eco/5_eco_pins.odb

set block [ord::get_db_block]

# HAND-OFF VIEWS
connect_supplies
save_stage $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $eco/final.v

# ROUTED TIMING
source $eco/objects/eco_patch.tcl
set endpoints {}
foreach register $eco_registers {
  lappend endpoints [lindex $register 0]
}
foreach rewire $eco_rewires {
  lappend endpoints [lindex $rewire 0]
}

extract_corners $eco
set channel [open $eco/reports/final_timing.txt w]
sta::redirect_string_begin
puts "ECO on the routed base at slow_1p08V_125C and fast_1p32V_m40C, flow mode, parasitics extracted by OpenRCX at maximum RC (slow) and minimum RC (fast)"
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 3
  report_checks -path_delay min -corner $corner -format slack_only -digits 3
}
report_tns -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [join [sram_diode_report $block] \n]
puts "ECO endpoints"
foreach name $endpoints {
  set pin [get_pins $name/D]
  puts [format "  %-44s setup %7.3f  hold %7.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach name $endpoints {
  report_checks -path_delay max -to [get_pins $name/D] -digits 3
}
report_checks -path_delay max -group_path_count 5 -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
set text [sta::redirect_string_end]
puts $channel $text
close $channel
puts $text

# PICTURES
# The die, and the register bank's corner of it, with the ECO's cells highlighted.
set marked {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [lsearch -exact $endpoints [$inst getName]] >= 0} {
    lappend marked $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst [lindex $endpoints 0]] getBBox]
set ::eco_area [list [expr {[$box xMin] / $dbu - 100.0}] [expr {[$box yMin] / $dbu - 75.0}] \
  [expr {[$box xMin] / $dbu + 100.0}] [expr {[$box yMin] / $dbu + 75.0}]]
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach inst $::marked {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -width 1200 $::eco/reports/eco_cells.png
  save_image -area $::eco_area -width 1000 $::eco/reports/eco_bank.png
} false
foreach picture {eco_cells eco_bank} {
  if {![file exists $eco/reports/$picture.png]} {
    error "eco_final: no picture $picture.png"
  }
}
