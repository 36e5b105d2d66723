# hold on the scan chains of a routed database at one corner: each chain
# link with its clock arrivals, hold check and buffers, every hold buffer
# with what it drives, and the clock tree's nodes; CORNER is FF or SS,
# CHECK_DB and CHECK_SPEF the layout, REPORT the prefix of the tables.
# Without CHECK_SPEF the wires are estimated from placement, with the clock
# wire layer of the clock-tree stage
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/liberty_suppressions.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# scan paths free with their earliest arrivals, as the flow's scan_timing
# sets them for hold repair
unset_case_analysis [get_ports {scan_en scan_in*}]
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$outside 0 $core_inputs
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside 0 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]

set block [ord::get_db_block]
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}
proc arrival {pin side} {
  ps [expr {[get_property $pin arrival_${side}_rise] * 1e-12}]
}

# clock tree nodes from the ports, each with its driver and the gate above
set nodes [open $::env(REPORT).tree.tsv w]
puts $nodes "node\tparent\tgate\tearly_ps\tlate_ps"
set gate_of {}
set parent_of {}
set nets {}
foreach port {core_clk ring_clk} {
  lappend nets [[$block findBTerm $port] getNet] $port $port
}
while {[llength $nets]} {
  set nets [lassign $nets net parent gate]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    dict set parent_of $name $parent
    dict set gate_of $name $gate
    if {[$master isBlock] || [regexp {^(SDFH|DFFH)} [$master getName]]} continue
    set below [expr {[string match ICG* [$master getName]] ? $name : $gate}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set pin [get_pins $name/[[$output getMTerm] getName]]
        puts $nodes [join [list $name $parent $below [arrival $pin min] [arrival $pin max]] \t]
        lappend nets [$output getNet] $name $below
      }
    }
  }
}
close $nodes

# the scan pin that a net reaches through buffers, with the buffers on the way
proc next_scan_pin {net} {
  set queue [list $net {}]
  while {[llength $queue]} {
    set queue [lassign $queue net buffers]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $buffers]
      }
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output [concat $buffers [list [$inst getName]]]
        }
      }
    }
  }
  return {}
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# chains from their scan_in ports
set links [open $::env(REPORT).links.tsv w]
puts $links [join {chain index launch capture launch_leaf capture_leaf capture_driver launch_gate capture_gate
  x_um y_um launch_early_ps capture_late_ps clock_to_q_ps path_ps margin_ps crpr_ps slack_ps
  hold_buffers other_buffers} \t]
set scan_hold {}
set dbu [$block getDbUnitsPerMicron]
set linked 0
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set launch scan_in\[$chain\]
  set launch_leaf port
  set index 0
  while {[llength [set found [next_scan_pin $net]]]} {
    lassign $found si buffers
    set inst [$si getInst]
    set capture [$inst getName]
    set clock [$inst findITerm CLK]
    set capture_leaf [[$clock getNet] getName]
    set holds [llength [lsearch -all -regexp $buffers {(^|/)hold[0-9]+$}]]
    foreach buffer [lsearch -all -inline -regexp $buffers {(^|/)hold[0-9]+$}] {
      dict set scan_hold $buffer 1
    }

    set end [lindex [find_timing_paths -to [sta_pin $si] -path_delay min] 0]
    set late [ps [$end target_clk_delay]]
    set margin [ps [$end margin]]
    set slack [ps [$end slack]]
    # 8 ps is the hold uncertainty of clocks.tcl
    set crpr [format %.2f [expr {$late + 8.0 + $margin - [ps [$end data_required_time]]}]]
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set path [format %.2f [expr {[get_property [lindex $points end] arrival] - $first}]]
    if {$launch_leaf eq "port"} {
      set early ""
      set clock_to_q ""
    } else {
      set early [arrival [sta_pin [[$block findInst $launch] findITerm CLK]] min]
      set clock_to_q [format %.2f [expr {$first - $early}]]
    }
    lassign [$inst getLocation] x y
    puts $links [join [list $chain $index $launch $capture $launch_leaf $capture_leaf [dict get $parent_of $capture] \
      [expr {[dict exists $gate_of $launch] ? [dict get $gate_of $launch] : "port"}] [dict get $gate_of $capture] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
      $early $late $clock_to_q $path $margin $crpr $slack $holds [expr {[llength $buffers] - $holds}]] \t]

    set launch $capture
    set launch_leaf $capture_leaf
    set net [[$inst findITerm QN] getNet]
    incr index
    incr linked
  }
}
close $links
set registers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^SDFH}]]
if {$linked != $registers} {
  error "scan hold: $linked chain links found for $registers scan registers"
}

# the cell and pin that start a net, through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[regsub {\[.*} [$bterm getName] {}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      set cell [expr {[$master isBlock] ? "macro" : [regsub {x.*} [$master getName] {}]}]
      return $cell:[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return deep
}

# every hold buffer by what its output drives and what starts its path
set census [open $::env(REPORT).hold.tsv w]
puts $census "buffer\ton_scan_path\tsource\tdrives"
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[regexp {(^|/)hold[0-9]+$} [$load getName]]} {
      lappend loads hold
    } elseif {[$master isBlock]} {
      lappend loads macro:[[$iterm getMTerm] getName]
    } else {
      lappend loads [regsub {x.*} [$master getName] {}]:[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
    lappend loads port
  }
  puts $census [join [list [$inst getName] [dict exists $scan_hold [$inst getName]] \
    [source_of [[$inst findITerm A] getNet]] [join $loads ,]] \t]
}
close $census
puts "scan hold: [dict size $scan_hold] hold buffers on scan paths"
