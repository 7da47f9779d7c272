source $::env(FLOW_SCRIPTS)/open.tcl

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# MEASURED AREA
# Flip-flops count at the area of their scan twins, which replace them before the grid.
set twins [dict create]
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is frozen at the figures that 48% starting utilization gave at RTL freeze. The
# margin below and above the core is rounded up to whole rows, and the core keeps whole
# rows and sites.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_height [expr {floor(($die_height - 2.0 * $margin_y) / $row_height + 1e-6) * $row_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]
set share $::env(KEEPOUT_FRACTION)
set keepout_area [expr {$share * $die_width * $die_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$die_width - $margin}] [expr {$die_height - $margin_y}]]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height $utilization]

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# KEEP-OUT
# The process monitor's square is snapped to sites and rows, so that rows end at its edges.
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
set side [expr {sqrt($share * $die_width * $die_height)}]
set keepout_x0 [snap [expr {$::env(KEEPOUT_CENTER_X) * $die_width - $side / 2.0}] $core_x0 $site_width]
set keepout_x1 [snap [expr {$::env(KEEPOUT_CENTER_X) * $die_width + $side / 2.0}] $core_x0 $site_width]
set keepout_y0 [snap [expr {$::env(KEEPOUT_CENTER_Y) * $die_height - $side / 2.0}] $core_y0 $row_height]
set keepout_y1 [snap [expr {$::env(KEEPOUT_CENTER_Y) * $die_height + $side / 2.0}] $core_y0 $row_height]
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# SURVIVOR SRAMS
# Each unit's band lies between rows of its banks, pins facing the band. The outer rows sit
# on the core edge. Bank 2 of each unit borders the keep-out, and the two banks 3 stand back
# to back at mid height east of it, so that no region between SRAM rows is closed off from
# its unit. Every row ends short of the east core edge.
set survivor [$db findMaster $::env(SURVIVOR_SRAM)]
set sram_width [expr {[$survivor getWidth] / double($dbu)}]
set sram_height [expr {[$survivor getHeight] / double($dbu)}]
set row_x0 [snap [expr {$core_x1 - $::env(EAST_GAP) - 2.0 * $sram_width - $::env(ROW_GAP)}] $core_x0 $site_width]
set row_x1 [snap [expr {$row_x0 + $sram_width + $::env(ROW_GAP)}] $core_x0 $site_width]
set halo $::env(KEEPOUT_HALO)
set middle [expr {($keepout_y0 + $keepout_y1) / 2.0}]
set rows [dict create \
  0,outer [list $core_y0 MX] \
  0,inner [list [snap [expr {$keepout_y0 - $halo - $sram_height}] $core_y0 $row_height] R0] \
  0,middle [list [snap [expr {$middle - $::env(MIDDLE_GAP) / 2.0 - $sram_height}] $core_y0 $row_height] R0] \
  1,middle [list [snap [expr {$middle + $::env(MIDDLE_GAP) / 2.0}] $core_y0 $row_height] MX] \
  1,inner [list [snap [expr {$keepout_y1 + $halo}] $core_y0 $row_height] MX] \
  1,outer [list [expr {$core_y1 - $sram_height}] R0]]

# The second unit sits in a generate block, so its instances may carry that block's name.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SURVIVOR_SRAM)} {
    continue
  }
  if {![regexp {^(?:unit1\.)?u_lvu([01])\.u_survivor\.u_bank([0-3])\.u_macro$} [$inst getName] -> unit bank]} {
    error "floorplan: survivor SRAM [$inst getName] is not in a known unit and bank"
  }
  set row [lindex {outer outer inner middle} $bank]
  lassign [dict get $rows $unit,$row] y orientation
  set x [expr {$bank % 2 == 0 ? $row_x0 : $row_x1}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr placed
}
if {$placed != 8} {
  error "floorplan: found $placed survivor SRAMs, expected 8"
}
set band_height [expr {[lindex [dict get $rows 0,inner] 0] - $core_y0 - 2.0 * $sram_height}]
if {$band_height < 100.0} {
  error "floorplan: unit bands are only $band_height um high"
}

# INPUT BUFFER
# Turned on its side against the west edge at mid height, pins facing east.
set input_buffer [$block findInst u_inbuf.u_macro]
if {$input_buffer eq "NULL" || [[$input_buffer getMaster] getName] ne $::env(INPUT_SRAM)} {
  error "floorplan: u_inbuf.u_macro is not a $::env(INPUT_SRAM)"
}
set buffer_width [expr {[[$input_buffer getMaster] getHeight] / double($dbu)}]
set buffer_height [expr {[[$input_buffer getMaster] getWidth] / double($dbu)}]
set buffer_y0 [snap [expr {($core_y0 + $core_y1 - $buffer_height) / 2.0}] $core_y0 $row_height]
set buffer_y1 [expr {$buffer_y0 + $buffer_height}]
place_macro -macro_name u_inbuf.u_macro -location [list $core_x0 $buffer_y0] -orientation R90
if {$core_x0 + $buffer_width + 2.0 * $::env(MACRO_HALO) + 60.0 > $row_x0} {
  error "floorplan: the west column is too narrow for the input buffer"
}

# MACRO CHECKS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMax] > round($keepout_x0 * $dbu) && [$box xMin] < round($keepout_x1 * $dbu) &&
      [$box yMax] > round($keepout_y0 * $dbu) && [$box yMin] < round($keepout_y1 * $dbu)} {
    error "floorplan: [$inst getName] overlaps the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows are cut around the macros with their halo and out of the keep-out.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set cut_x0 [expr {round($keepout_x0 * $dbu)}]
set cut_x1 [expr {round($keepout_x1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($keepout_y1 * $dbu) || [$box yMax] <= round($keepout_y0 * $dbu) ||
      [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
    continue
  }
  set name [$row getName]
  set step [$row getSpacing]
  set orientation [$row getOrient]
  set site [$row getSite]
  set x [$box xMin]
  set y [$box yMin]
  set left [expr {($cut_x0 - $x) / $step}]
  set east_x [expr {$x + (($cut_x1 - $x + $step - 1) / $step) * $step}]
  set right [expr {([$box xMax] - $east_x) / $step}]
  odb::dbRow_destroy $row
  if {$left > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $left $step
  }
  if {$right > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $right $step
  }
}

# PINS
set west_pins {
  scan {scan_en test_mode scan_in* scan_out*}
  soft {in_valid in_ready in_data*}
  core_clock {clk rst_n}
  register_clock {reg_clk reg_rst_n}
  register {reg_req reg_we reg_addr* reg_ack reg_wdata* reg_rdata*}
}
set west_spans [dict create \
  scan [list [expr {$core_y0 + 40.0}] [expr {$core_y0 + 140.0}]] \
  soft [list [expr {$core_y0 + 160.0}] [expr {$buffer_y0 - 50.0}]] \
  core_clock [list [expr {$buffer_y0 - 40.0}] [expr {$buffer_y0 - 10.0}]] \
  register_clock [list [expr {$buffer_y1 + 10.0}] [expr {$buffer_y1 + 40.0}]] \
  register [list [expr {$buffer_y1 + 50.0}] [expr {$core_y1 - 40.0}]]]
foreach {group patterns} $west_pins {
  lassign [dict get $west_spans $group] y0 y1
  set_io_pin_constraint -pin_names [get_ports $patterns] -region left:$y0-$y1 -group -order
}
set_io_pin_constraint -pin_names [get_ports {out_valid out_ready out_first out_data*}] \
  -region top:[expr {$core_x0 + 20.0}]-[expr {$row_x0 - 20.0}] -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

save_stage $build/2_floorplan.odb
