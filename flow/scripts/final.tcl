set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/diodes.tcl
read_db $build/12_timing_eco.odb

set block [ord::get_db_block]

# HAND-OFF VIEWS
# Written before extraction, which drops the router's patches.
connect_supplies
save_stage $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v

# ROUTED TIMING
# The constraints are read after the extraction, so that the port budgets refer to the
# register nearest the routed mean clock arrival.
extract_corners $build
read_constraints
set channel [open $build/reports/final_timing.txt w]
sta::redirect_string_begin
puts "Routed design at slow_1p08V_125C and fast_1p32V_m40C, flow mode, parasitics extracted by OpenRCX at maximum RC (slow) and minimum RC (fast)"
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 3
  report_checks -path_delay min -corner $corner -format slack_only -digits 3
  report_clock_skew -corner $corner -digits 3
}
report_tns -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [join [sram_diode_report $block] \n]
report_checks -path_delay max -group_path_count 5 -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
set text [sta::redirect_string_end]
puts $channel $text
close $channel
puts $text

# PICTURE
save_image -width 1200 $build/reports/final.png
