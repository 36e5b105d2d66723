source $::env(PROJECT_ROOT)/flow/load.tcl
if {[info exists ::env(BREAK_DB)]} {
  set source_db $::env(BREAK_DB)
} else {
  set source_db $build/5_place.odb
}
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]
set kind $::env(BREAK)

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

switch $kind {
  fanout {
    # the copies of the register with the most copies hand their loads back
    set copies {}
    foreach inst [$block getInsts] {
      if {[regexp {^(.*)\$clone[0-9]+$} [$inst getName] -> original]} {
        dict lappend copies $original $inst
      }
    }
    if {![dict size $copies]} {
      error "break: no cloned registers in $source_db"
    }
    set original [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $copies] 0]
    set target [output_net [$block findInst $original]]
    foreach clone [dict get $copies $original] {
      set net [output_net $clone]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $target
        }
      }
    }
    puts "break: [llength [dict get $copies $original]] copies of $original hand their loads back"
  }
  stage_slack {
    # ten buffers ahead of the stage 6 register with the least slack
    read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set path [lindex [find_timing_paths -to [get_cells *stage06_*] -path_delay max -scenes slow -group_path_count 1] 0]
    if {$path eq ""} {
      error "break: no path to a stage 6 register"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set inst ""
    foreach candidate [$block getInsts] {
      if {"[string map {\\ {}} [$candidate getName]]/D" eq $endpoint} {
        set inst $candidate
        break
      }
    }
    if {$inst eq ""} {
      error "break: no instance for $endpoint"
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < 10} {incr index} {
      set buffer [odb::dbInst_create $block $master broken_buffer$index]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block broken_buffer${index}_out]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $data disconnect
    $data connect $net
    puts [format "break: ten buffers ahead of %s, which had %+.1f ps" $endpoint [get_property $path slack]]
  }
  vt_mix {
    # every RVT cell becomes its SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "break: $swapped RVT cells swapped for SLVT"
  }
  latency {
    # the candidate port behind 22 more registers, an even number so that
    # each output keeps its polarity
    set master [$db findMaster SDFHx1_ASAP7_75t_L]
    set clock [[$block findBTerm core_clk] getNet]
    set enable [[$block findBTerm scan_en] getNet]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] broken_tie]
    set low [odb::dbNet_create $block broken_tie_out]
    [$tie findITerm L] connect $low
    foreach name {cand_valid cand_last} {
      set port [$block findBTerm $name]
      set net [$port getNet]
      $port disconnect
      # the old net keeps the port's name, which the netlist would then declare twice
      $net rename broken_${name}_source
      set port_net [odb::dbNet_create $block $name]
      $port connect $port_net
      for {set index 0} {$index < 22} {incr index} {
        set inst [odb::dbInst_create $block $master broken_${name}_$index]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $low
        [$inst findITerm D] connect $net
        set net [expr {$index == 21 ? $port_net : [odb::dbNet_create $block broken_${name}_${index}_out]}]
        [$inst findITerm QN] connect $net
      }
    }
    puts "break: cand_valid and cand_last behind 22 more registers"
  }
  scan {
    # one register in the middle of chain 5 loses its scan enable; the chain
    # is followed through port, repair and hold buffers
    set net [[$block findBTerm scan_in\[5\]] getNet]
    set chain {}
    while {[llength $chain] < 10000} {
      set next ""
      set nets [list $net]
      while {$next eq "" && [llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq ""} break
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    if {[llength $chain] < 2} {
      error "break: chain 5 has fewer than two registers"
    }
    set inst [lindex $chain [expr {[llength $chain] / 2}]]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] broken_tie]
    set low [odb::dbNet_create $block broken_tie_out]
    [$tie findITerm L] connect $low
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $low
    puts "break: [$inst getName] on chain 5 holds its scan enable low"
  }
  spares {
    # one cluster removed, and one input of a spare in another moved from
    # its tie onto a register's output net
    set victims {}
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
        dict lappend victims $cluster $inst
      }
    }
    if {[dict size $victims] < 2} {
      error "break: fewer than two spare clusters in $source_db"
    }
    set clusters [lsort -dictionary [dict keys $victims]]
    set removed [lindex $clusters [expr {[llength $clusters] / 2}]]
    foreach inst [dict get $victims $removed] {
      $inst setDoNotTouch 0
    }
    foreach inst [dict get $victims $removed] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial]} {
          $net setDoNotTouch 0
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
    set logic ""
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set logic [[$inst findITerm QN] getNet]
        if {$logic ne "NULL"} break
      }
    }
    set gate [$block findInst [lindex $clusters 0]_nand2_0]
    if {$logic eq "" || $logic eq "NULL" || $gate eq "NULL"} {
      error "break: no register net or no spare NAND2 in $source_db"
    }
    $gate setDoNotTouch 0
    [[$gate findITerm A] getNet] setDoNotTouch 0
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $logic
    puts "break: cluster $removed removed, [$gate getName]/A moved onto [$logic getName]"
  }
  default {
    error "break: unknown kind $kind"
  }
}

write_db $build/broken_$kind.odb
