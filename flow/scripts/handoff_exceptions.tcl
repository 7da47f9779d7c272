set build $::env(FLOW_BUILD)
set handoff $build/handoff
set mode $::env(SIGNOFF_MODE)
set check $build/handoff_check
file mkdir $check

# SIGNED-OFF CONSTRAINTS
# The sign-off reads the project's constraints for the mode and nothing else. They are read
# here on the block's netlist with ideal clocks and written back, so that both files come from
# write_sdc in the same form.
read_liberty $::env(SLOW_LIB)
foreach library $::env(MACRO_SLOW_LIBS) {
  read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $handoff/chdec.v
link_design chdec
source $::env(FLOW_SDC)
write_sdc -no_timestamp $check/signed_off_$mode.sdc

# EXCEPTIONS
# Path exceptions, disabled arcs and case analysis, one command a line.
proc exceptions {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set found {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis|group_path)\M} $line]} {
      lappend found $line
    }
  }
  return [lsort $found]
}

set delivered [exceptions $handoff/chdec_$mode.sdc]
set signed_off [exceptions $check/signed_off_$mode.sdc]
if {![llength $signed_off]} {
  error "handoff_exceptions: the signed-off constraints of $mode have no exception, so nothing was read"
}
set extra {}
foreach line $delivered {
  set index [lsearch -exact $signed_off $line]
  if {$index < 0} {
    lappend extra $line
  } else {
    set signed_off [lreplace $signed_off $index $index]
  }
}
set channel [open $check/exceptions_$mode.txt w]
foreach line $extra {
  puts $channel "extra $line"
}
foreach line $signed_off {
  puts $channel "missing $line"
}
close $channel
if {[llength $extra] || [llength $signed_off]} {
  exec cat $check/exceptions_$mode.txt >@ stdout
  error "handoff_exceptions: chdec_$mode.sdc has [llength $extra] exceptions that the signed-off constraints lack and lacks [llength $signed_off] of theirs"
}
puts "handoff_exceptions: chdec_$mode.sdc has the [llength $delivered] exceptions of the signed-off constraints and no other"
