set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
read_db $build/final.odb

# The constraints are read after the final stage's parasitics, so that the port budgets refer
# to the register nearest the routed mean clock arrival. The flow's false path from the test
# controls is left out, since write_sdc writes every exception of the session.
read_spef -corner slow $build/slow.spef
read_spef -corner fast $build/fast.spef
read_constraints 0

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
write_abstract_lef -bloat_occupied_layers $handoff/chdec.lef

# OBSTRUCTIONS
# write_abstract_lef covers only the extent of each layer's shapes, and its pins too. Metal1 to
# Metal5 are obstructed again over the whole outline, less a clearance round each pin of the
# layer, so that the chip's router reaches the pins, and less the process monitor's keep-out
# on the layers that the keep-out blocks. TopMetal1 stays as written, and TopMetal2 is free.
set block [ord::get_db_block]
if {[llength [$block getBlockages]] != 1} {
  error "handoff: [llength [$block getBlockages]] placement blockages, the keep-out alone expected"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set clearance [expr {round($::env(ABSTRACT_PIN_CLEARANCE) * $units)}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set holes [dict create]
foreach layer $::env(KEEPOUT_LAYERS) {
  dict lappend holes $layer [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $layers} {
        dict lappend holes $layer [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}

# The outline less the holes, as rectangles in horizontal slabs, each slab merged with the
# one below where their spans are the same
proc open_rectangles {outline holes} {
  lassign $outline left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    foreach y [list [lindex $hole 1] [lindex $hole 3]] {
      if {$y > $bottom && $y < $top} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  set previous {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x0 hole_bottom x1 hole_top
      if {$hole_bottom < $y1 && $hole_top > $y0} {
        lappend cuts [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]]
      }
    }
    set spans {}
    set x $left
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $x} {
        lappend spans [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend spans [list $x $right]
    }
    if {$spans eq $previous && [llength $rectangles]} {
      set rectangles [lmap rectangle $rectangles {
        if {[lindex $rectangle 3] == $y0} { lset rectangle 3 $y1 }
        set rectangle
      }]
    } else {
      foreach span $spans {
        lappend rectangles [list [lindex $span 0] $y0 [lindex $span 1] $y1]
      }
    }
    set previous $spans
  }
  return $rectangles
}

set obstructions ""
foreach layer $layers {
  append obstructions "    LAYER $layer ;\n"
  set hole_list [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
  foreach rectangle [open_rectangles $outline $hole_list] {
    append obstructions "     RECT  [join [lmap v $rectangle {format %.3f [expr {$v / double($units)}]}] { }] ;\n"
  }
}
set channel [open $handoff/chdec.lef]
set abstract [read $channel]
close $channel
foreach layer $layers {
  if {![regsub "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+(?=    LAYER|  END)" $abstract "\n" abstract]} {
    error "handoff: chdec.lef has no obstruction on $layer"
  }
}
if {![regsub "\n  OBS\n" $abstract "\n  OBS\n$obstructions" abstract]} {
  error "handoff: chdec.lef has no obstructions"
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
