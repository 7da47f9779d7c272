set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
open_stage $build/final.odb

set handoff $build/handoff
file mkdir $handoff
set mode $::env(SIGNOFF_MODE)

# CONSTRAINTS
write_sdc -no_timestamp $handoff/chdec_$mode.sdc

# The abstract, netlists and parasitics do not depend on the mode, so only the functional
# session goes on to write them.
if {$mode ne "func"} {
  exit
}

# ABSTRACT
# Every layer that the block uses is obstructed over the extent of its shapes, which leaves
# TopMetal2 to the chip.
write_abstract_lef -bloat_occupied_layers $handoff/chdec.lef

# The process-monitor keep-out is cut out of the obstructions of the layers that it blocks,
# because the chip places its monitor there and write_abstract_lef covers it.
set block [ord::get_db_block]
if {[llength [$block getBlockages]] != 1} {
  error "handoff: [llength [$block getBlockages]] placement blockages, the keep-out alone expected"
}
set units [$block getDbUnitsPerMicron]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set left [expr {[$keepout xMin] / double($units)}]
set bottom [expr {[$keepout yMin] / double($units)}]
set right [expr {[$keepout xMax] / double($units)}]
set top [expr {[$keepout yMax] / double($units)}]
set channel [open $handoff/chdec.lef]
set abstract [read $channel]
close $channel
foreach layer $::env(KEEPOUT_LAYERS) {
  set pattern "\n    LAYER $layer ;\n     RECT  (\\S+) (\\S+) (\\S+) (\\S+) ;\n(?=    LAYER|  END)"
  if {![regexp $pattern $abstract whole x0 y0 x1 y1]} {
    error "handoff: chdec.lef has no single obstruction on $layer"
  }
  set cut "\n    LAYER $layer ;\n"
  foreach box [list "$x0 $y0 $left $y1" "$right $y0 $x1 $y1" "$left $y0 $right $bottom" "$left $top $right $y1"] {
    append cut "     RECT  $box ;\n"
  }
  set abstract [string map [list $whole $cut] $abstract]
}
set channel [open $handoff/chdec.lef w]
puts -nonewline $channel $abstract
close $channel

# NETLISTS
# Written before extraction, which drops the router's patches.
write_verilog -remove_cells $::env(FILL_CELLS) $handoff/chdec.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $handoff/chdec_pg.v

# PARASITICS
# One extraction, scaled by the flow's factors: the platform's rules as they are for typical,
# up for slow and down for fast. Each adjust_rc scales the extracted values afresh and does
# not build on the factor before it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
foreach {corner factor} [list slow $::env(RC_SLOW_FACTOR) typ 1.0 fast $::env(RC_FAST_FACTOR)] {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $handoff/chdec_$corner.spef
}
