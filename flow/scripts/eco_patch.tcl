source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
set eco $::env(ECO_BUILD)
read_db $::env(ECO_BASE)/final.odb

set block [ord::get_db_block]
set db [ord::get_db]

# BASE NETS
# Each net's pins as routed in the base, so that the route stage takes out the wires of
# exactly the nets that the ECO changed.
set channel [open $eco/objects/base_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $channel [list [$net getName] [net_record $net]]
  }
}
close $channel

# PATCH
source $eco/objects/eco_patch.tcl
set unloaded {}
foreach term [$block getBTerms] {
  if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && ![llength [net_sinks [$term getNet]]]} {
    lappend unloaded $term
  }
}

proc find_net {block reference} {
  lassign $reference kind name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_patch: no $kind net $name"
  }
  return $net
}

proc new_inst {block db name master} {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_patch: no cell $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_patch: $name is already in the database"
  }
  return [odb::dbInst_create $block $cell $name]
}

proc connect_pins {block inst connections} {
  foreach {pin reference} $connections {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco_patch: [$inst getName] has no pin $pin"
    }
    $term connect [find_net $block $reference]
  }
}

foreach name $eco_nets {
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "eco_patch: net $name is already in the database"
  }
}

foreach cell $eco_cells {
  lassign $cell name master connections
  connect_pins $block [new_inst $block $db $name $master] $connections
}

# New registers keep the new netlist's names. Their clock and shift pins are joined at
# placement, where the clock leaves and chains nearby are known.
set registers {}
foreach register $eco_registers {
  lassign $register name master connections clock
  connect_pins $block [new_inst $block $db $name $master] $connections
  lappend registers [list $name $clock]
}
set channel [open $eco/objects/eco_registers.txt w]
puts $channel [join $registers \n]
close $channel

set released {}
foreach rewire $eco_rewires {
  lassign $rewire name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no register $name"
  }
  set term [$inst findITerm $pin]
  lappend released [[$term getNet] getName]
  $term disconnect
  $term connect [find_net $block $reference]
}

# PORT BUFFERS
# An input port that the base left unread gets the flow's port buffer once the patch reads
# it, as every other switching port has.
set port_buffers 0
foreach term $unloaded {
  set net [$term getNet]
  set sinks [net_sinks $net]
  if {![llength $sinks]} {
    continue
  }
  set buffered [odb::dbNet_create $block "eco_port_[$net getName]"]
  set buffer [new_inst $block $db "eco_port_buffer_$port_buffers" $::env(PORT_BUFFER)]
  foreach pin $sinks {
    $pin disconnect
    $pin connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  incr port_buffers
}

# DEAD LOGIC
# A gate whose outputs no longer reach anything goes, and so do its inputs' drivers in turn.
# Registers, SRAMs, clock gates and ports stay.
set removed {}
while {[llength $released]} {
  set released [lassign $released name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [net_sinks $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_register $inst] || [$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} {
    continue
  }
  set live 0
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [[$pin getNet] getName]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set released [concat $released [lsort -unique $inputs]]
}
connect_supplies

set channel [open $eco/reports/eco_patch.txt w]
puts $channel "eco_patch: [llength $eco_cells] cells, $port_buffers port buffers and [llength $eco_registers] registers added, [llength $eco_rewires] register inputs rewired, [llength $removed] dead cells removed"
foreach line $removed {
  puts $channel "  removed $line"
}
close $channel
puts "eco_patch: [llength $eco_cells] cells, $port_buffers port buffers and [llength $eco_registers] registers added, [llength $eco_rewires] register inputs rewired, [llength $removed] dead cells removed"

save_stage $eco/1_eco_patch.odb
