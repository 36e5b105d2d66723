source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $build/1_synth.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# frozen outline
lassign [area_figures] cell_area macro_area
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
if {abs($x1 + $core_margin - $die_width) > 1e-6 || abs($y1 + $core_margin - $die_height) > 1e-6} {
  error "floorplan: core and margins do not make the die"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_size ** 2)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height $utilization]
if {$utilization > $max_utilization} {
  error [format "floorplan: the cells take %.1f%% of the frozen core, over %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros
foreach {unit edge} $macros {
  set macro_name($unit) ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit/*" [$inst getName]]} {
      set macro_name($unit) [$inst getName]
      set width($unit) [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      set height($unit) [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    }
  }
  if {$macro_name($unit) eq ""} {
    error "no macro under $unit"
  }
}

# pins are on the west edge, so R0 faces west and MY east; each north pair
# faces its own pin channel
set north_y(u_above_row0) [expr {$y1 - $height(u_above_row0)}]
set north_y(u_psum_bank0) [expr {$y1 - $height(u_psum_bank0)}]
set keepout_x [expr {$x1 - $keepout_size}]

set location(u_above_row0) [list $x0 $north_y(u_above_row0) MY]
set above_row1_x [snap_up [expr {$x0 + $width(u_above_row0) + $pin_channel}] $macro_grid_x]
set location(u_above_row1) [list $above_row1_x $north_y(u_above_row0) R0]

# a gap narrower than a channel between the partial-sum pair and the
# keep-out would hold untapped rows, so the pair then widens its channel
# and ends at the keep-out
set psum_bank0_x [snap_up [expr {$above_row1_x + $width(u_above_row1)}] $macro_grid_x]
set east_gap [expr {$keepout_x - ($psum_bank0_x + $width(u_psum_bank0) + $pin_channel + $width(u_psum_bank1))}]
if {$east_gap < 0} {
  error "the north macros do not fit beside the keep-out"
}
if {$east_gap < $pin_channel + $macro_grid_x} {
  set psum_bank1_x [expr {$keepout_x - $width(u_psum_bank1)}]
} else {
  set psum_bank1_x [snap_up [expr {$psum_bank0_x + $width(u_psum_bank0) + $pin_channel}] $macro_grid_x]
}
set location(u_psum_bank0) [list $psum_bank0_x $north_y(u_psum_bank0) MY]
set location(u_psum_bank1) [list $psum_bank1_x $north_y(u_psum_bank0) R0]

set location(u_field_buffer) [list $x0 $y0 MY]
set out_buffer1_x [expr {$x1 - $width(u_out_buffer1)}]
set out_buffer0_x [expr {floor(($out_buffer1_x - $pin_channel - $width(u_out_buffer0)) / $macro_grid_x) * $macro_grid_x}]
set location(u_out_buffer0) [list $out_buffer0_x $y0 MY]
set location(u_out_buffer1) [list $out_buffer1_x $y0 R0]

foreach {unit edge} $macros {
  lassign $location($unit) x y orientation
  place_macro -macro_name $macro_name($unit) -location [list $x $y] -orientation $orientation -exact
  [$block findInst $macro_name($unit)] setPlacementStatus FIRM
}

# keep-out
set keepout [lmap value [list $keepout_x [expr {$y1 - $keepout_size}] $x1 $y1] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# a rail just below the keep-out can take no via from the straps, which end
# at the blockage, so the row under it ends at the keep-out too
lassign $keepout keepout_left keepout_bottom
set rail_clearance [expr {round(0.5 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom - $rail_clearance || [$box xMax] <= $keepout_left} continue
  set site [$row getSite]
  set sites [expr {($keepout_left - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo \
  -row_min_width $pin_channel

# pins
set west_low [expr {$y0 + $height(u_field_buffer) + 2.0}]
set west_high [expr {$north_y(u_above_row0) - 2.0}]
set east_low [expr {$y0 + $height(u_out_buffer1) + 2.0}]
set east_high [expr {$y1 - $keepout_size - 2.0}]
set_io_pin_constraint -pin_names [get_ports rec_*] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [get_ports cand_*] -region right:$east_low-$east_high

# south pins in a fixed order, with the core chains' pins west and east of
# the clocks, resets and ring, so that each chain starts and ends below the
# strip that it covers
set south_pins {}
for {set chain 0} {$chain < $core_chains / 2} {incr chain} {
  lappend south_pins scan_in\[$chain\] scan_out\[$chain\]
}
lappend south_pins core_clk core_rst_n scan_en
lappend south_pins {*}[lsort -dictionary [lmap port [get_ports ring_in_*] {get_property $port name}]]
lappend south_pins ring_clk ring_rst_n
for {set chain $core_chains} {$chain < $core_chains + $ring_chains} {incr chain} {
  lappend south_pins scan_in\[$chain\] scan_out\[$chain\]
}
lappend south_pins {*}[lsort -dictionary [lmap port [get_ports ring_out_*] {get_property $port name}]]
for {set chain [expr {$core_chains / 2}]} {$chain < $core_chains} {incr chain} {
  lappend south_pins scan_in\[$chain\] scan_out\[$chain\]
}
set south_low [expr {$x0 + $width(u_field_buffer) + 2.0}]
set south_high [expr {$out_buffer0_x - 2.0}]
set step [expr {($south_high - $south_low) / ([llength $south_pins] - 1)}]
set pin_x $south_low
foreach port $south_pins {
  set track_x [expr {0.012 + round(($pin_x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $track_x 0] -pin_size {0.024 0.2} -force_to_die_boundary
  set pin_x [expr {$pin_x + $step}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
set figures [open $build/2_floorplan.txt w]
puts $figures [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.3f %.3f\ndie_um %.3f %.3f\nutilization %.4f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]
foreach {unit edge} $macros {
  puts $figures [format "macro %-16s %8.3f %8.3f %s" $unit {*}$location($unit)]
}
close $figures
