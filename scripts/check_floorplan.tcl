source $::env(PROJECT_ROOT)/flow/settings.tcl
source $build/1_synth_area.tcl

source $::env(PROJECT_ROOT)/scripts/check_database.tcl
set database [read_check_database "floorplan check"]
puts "checking $database"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-12s %s" $name $detail]
  } else {
    puts [format "FAIL  %-12s %s" $name $detail]
    incr failures
  }
}
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
proc covers {box rect} {
  lassign $rect x0 y0 x1 y1
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set margin [expr {round($core_margin * $dbu)}]
result outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [llength [lsort -unique $margins]] == 1 \
    && [lindex $margins 0] == $margin && [$core dx] == round($core_width * $dbu) \
    && [$core dy] == round($core_height * $dbu) && [$die dx] == round($die_width * $dbu) \
    && [$die dy] == round($die_height * $dbu)}] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um, margins %s um" [um [$die dx]] [um [$die dy]] \
    [um [$core dx]] [um [$core dy]] [lmap value $margins {um $value}]]
result ratio [expr {abs($die_ratio - $aspect_ratio) < 0.03 && abs($core_ratio - $aspect_ratio) < 0.03}] \
  [format "die %.3f, core %.3f, target %.2f" $die_ratio $core_ratio $aspect_ratio]

# utilization: the floorplan's from the synthesized area, and the placed one
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $size}]
  }
}
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_size ** 2}]
set floorplan_utilization [expr {($synth_area + $macro_area) / $free_area}]
set placed_utilization [expr {($cell_area + $macro_area) / $free_area}]
result utilization [expr {$floorplan_utilization <= $max_utilization && $placed_utilization < 0.80}] \
  [format "floorplan %.3f (at most %.2f), placed %.3f" $floorplan_utilization $max_utilization $placed_utilization]

# keep-out
set keepout [list [expr {[$core xMax] - round($keepout_size * $dbu)}] [expr {[$core yMax] - round($keepout_size * $dbu)}] \
  [$core xMax] [$core yMax]]
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
    set hard 1
  }
}
result blockage $hard "hard placement blockage over [lmap value $keepout {um $value}]"
set blocked {}
foreach obstruction [$block getObstructions] {
  if {[covers [$obstruction getBBox] $keepout]} {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set missing [lmap layer $routing_layers {expr {$layer in $blocked ? [continue] : $layer}}]
result obstruction [expr {![llength $missing]}] "routing blockage on [lsort -unique $blocked], missing [expr {[llength $missing] ? $missing : {none}}]"

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout]} {
    lappend intruders [$row getName]
  }
}
result keepout [expr {![llength $intruders]}] "[llength $intruders] instances or rows inside [lrange $intruders 0 4]"

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        if {$layer in $routing_layers && [overlaps $box $keepout]} {
          lappend shapes "[$net getName] $layer"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $routing_layers && [overlaps $box $keepout]} {
        lappend shapes "[$bterm getName] pin"
      }
    }
  }
}

# signal wires, by the points and vias of each routed net
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set point $last
      } else {
        set point [lrange [$decoder getPoint] 0 1]
      }
      if {![llength $point]} continue
      lassign $point x y
      lassign [expr {[llength $last] ? $last : $point}] x0 y0
      if {max($x, $x0) > $keepout_x0 && min($x, $x0) < $keepout_x1 && max($y, $y0) > $keepout_y0 && min($y, $y0) < $keepout_y1} {
        lappend shapes "[$net getName] wire"
      }
      set last $point
    }
  }
}
result shapes [expr {![llength $shapes]}] "[llength $shapes] M1-M7 shapes and wires in the keep-out, $routed_nets routed nets read [lrange [lsort -unique $shapes] 0 4]"

# pins by edge
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  set ok [expr {$expected ne "" && $edges eq [list $expected]}]
  if {$expected in {west east}} {
    set ok [expr {$ok && $layer eq $pin_layer_horizontal}]
  } else {
    set ok [expr {$ok && $layer eq $pin_layer_vertical}]
  }
  if {$expected eq "east" && [$box yMax] > [lindex $keepout 1]} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name on $edges/$layer"
  }
}
result pins [expr {![llength $misplaced]}] "$signal_pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# macros
set macro_faults {}
set placed_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr placed_macros
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set faults {}
  if {[$inst getOrient] ni {R0 MY}} { lappend faults "orientation [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
  if {![dict exists $macros $unit]} {
    lappend faults "not in the settings"
  } else {
    set edge [dict get $macros $unit]
    if {$edge eq "north" && [$box yMax] != [$core yMax]} { lappend faults "not flush north" }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} { lappend faults "not flush south" }
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$y % round(0.048 * $dbu) != 0} { lappend faults "pins off the M4 tracks" }
  if {[llength $faults]} {
    lappend macro_faults "$name: [join $faults {, }]"
  }
}
result macros [expr {$placed_macros == [dict size $macros] && ![llength $macro_faults]}] \
  "$placed_macros macros [expr {[llength $macro_faults] ? [join $macro_faults {; }] : {R0 or MY, flush, on the M4 grid}}]"

# scan chains
source $::env(PROJECT_ROOT)/scripts/hierarchy.tcl

source $::env(PROJECT_ROOT)/scripts/clock_trace.tcl
# the port that a clock or enable net comes from, or what stopped the trace
proc clock_root {net} {
  lassign [clock_trace $net] status root
  switch $status {
    port {return $root}
    undriven {return "undriven"}
    driven {return $root}
    default {return "too deep"}
  }
}

# scan elements that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# spare flip-flops join no chain (specification, Spare cells)
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_faults {}
set chain_count [expr {$core_chains + $ring_chains}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain: [llength $loads] scan loads after $length registers"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $target"
      }
      if {$last ne "" && [string match sync_cell* [parent_module $last]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
      }
      break
    }
    set name [$target getName]
    if {[dict get $scan_flops $name]} {
      lappend chain_faults "chain $chain meets $name twice"
      break
    }
    dict set scan_flops $name 1
    set root [clock_root [[$target findITerm CLK] getNet]]
    if {$root ne $domain} {
      lappend chain_faults "chain $chain ($domain) holds $name on $root"
    }
    set enable [[$target findITerm SE] getNet]
    if {$enable eq "NULL" || [clock_root $enable] ne "scan_en"} {
      lappend chain_faults "$name: SE not on scan_en"
    }
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  lappend chain_faults "$unchained scan registers on no chain"
}
result scan [expr {![llength $chain_faults]}] \
  "$chain_count chains of [join $lengths /] registers[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {; }]" : ""}]"

# layers
set wrong_layers {}
set signal_top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply ? $layer ne [lindex $supply_layers end] : [[$box getTechLayer] getRoutingLevel] > $signal_top} {
        lappend wrong_layers "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
      lappend wrong_layers "[$net getName] on [$layer getName]"
      break
    }
  }
}
result layers [expr {![llength $wrong_layers]}] \
  "signals on [join $signal_layers -], supply pins on [lindex $supply_layers end] [lrange $wrong_layers 0 4]"

if {$failures} {
  error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
