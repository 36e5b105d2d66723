source $::env(PROJECT_ROOT)/flow/settings.tcl

# slow and fast corners, every Vt, macros in both
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
        OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
        SEQ_${vt}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
source $platform/liberty_suppressions.tcl
# global_connect names each dont_touch spare cell that it passes over; the
# spare cell script connects their supply pins itself, and the flow's stop
# checks every supply pin
suppress_message ODB 383

# once the tree is built, the SDC picks each port budget's reference
# register at the mean clock arrival, so wire parasitics must be in place
# before it is read; read first, it picked a register 15 ps early (route-2)
proc load_stage {odb {parasitics {}}} {
  global platform
  read_db $odb
  source $platform/setRC.tcl
  uplevel #0 $parasitics
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*}
}

# standard-cell and macro area, their share of the core less the keep-out,
# and the number of standard cells, fillers left out
proc area_figures {} {
  global keepout_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $size}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  list $cells $macros [expr {($cells + $macros) / ($core_area - $keepout_size ** 2)}] $count
}

# setup and hold at both corners and the area, for the stage's figures file
proc stage_report {stage {figures {}}} {
  global build
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  lassign [area_figures] cell_area macro_area utilization cells
  set report [open $build/$stage.txt w]
  foreach {scene name} [list $slow slow $fast fast] {
    foreach {side check} {max setup min hold} {
      puts $report [format "%s_wns_%s_ps %.1f" $check $name [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      puts $report [format "%s_tns_%s_ps %.1f" $check $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  puts $report "placed_cells $cells"
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "utilization %.4f" $utilization]
  foreach {name value} $figures {
    puts $report "$name $value"
  }
  close $report
  puts "$stage: [string map {"\n" ", "} [string trim [read [set file [open $build/$stage.txt]]]]]"
  close $file
}

# register clock arrivals, late at the slow corner and early at the fast
# one, for each clock: least, mean and most, macros left out
proc clock_figures {} {
  set figures {}
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    foreach {corner values} [list slow $late fast $early] {
      set values [lsort -real $values]
      lappend figures ${name}_latency_${corner}_ps [format "%.1f %.1f %.1f" [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
      lappend figures ${name}_skew_${corner}_ps [format "%.1f" [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  return $figures
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a clock buffer of its own for the pins, placed beside the first of them,
# outside its instance, and fed from the net
proc buffer_clock_pins {pins feed name} {
  global clock_buffer
  set block [ord::get_db_block]
  set base $name
  for {set copy 1} {[$block findInst clkbuf_$name] ne "NULL"} {incr copy} {
    set name ${base}_$copy
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $feed
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set box [[[lindex $pins 0] getInst] getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 1500}] $pin_y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# useful skew
# a register short of setup at the slow corner, whose own paths have
# skew_spare or more, gets its clock one buffer later; returns the count
proc useful_skew {} {
  global skew_spare
  set short {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin ne "NULL"} {
      lappend short [$pin getInst] [get_property $path slack]
    }
  }

  # path ends die with the next search, so the list above is taken first
  set skewed 0
  foreach {inst slack} $short {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      continue
    }
    set onward [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -scenes slow]
    set spare [expr {[llength $onward] ? [get_property $onward slack] : 1e9}]
    if {$spare < $skew_spare} {
      continue
    }
    set clock [$inst findITerm CLK]
    set name [string map {/ _ [ _ ] _ $ _} [$inst getName]]
    buffer_clock_pins [list $clock] [$clock getNet] skew_$name
    puts [format "useful skew on %s, setup %.1f ps, its own paths %.1f ps" [$inst getName] $slack $spare]
    incr skewed
  }
  return $skewed
}

# drivers over the slew limit, one size up in their family and Vt; returns
# the number of drivers over the limit
# side input: the drivers of input pins over the limit. repair_design can
# leave such a net as it was (the AO21 on the input of the s1_lane[60]
# copies) and reads no routed parasitics (EST-0027)
# side output: cells whose own output reads over the limit while every load
# of the net reads under it. On route-7 an INVx1 into a field buffer data
# pin (u_unpacker/_2506_) read 203.4 ps at its output at SS and under 195 ps
# at the macro pin, so the load-side sizing left it and sign-off failed it
# Clock pins and clock gates are left to the tree and to repair_clock_slew;
# macros and dont_touch cells (the spare cells) are never resized
proc upsize_slew_drivers {limit {resize 1} {side input}} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne $side} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {$side eq "input"} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
      set driver [net_driver [$iterm getNet]]
    } else {
      set driver [$iterm getInst]
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]
        || [string match ICG* [[$driver getMaster] getName]] || [lsearch -exact $drivers $driver] >= 0} continue
    lappend drivers $driver
  }
  if {!$resize} {
    return [llength $drivers]
  }
  set resized 0
  foreach driver $drivers {
    set master [$driver getMaster]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} [$master getName] -> family vt]} continue
    set best ""
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        set name [$other getName]
        if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name] || [regexp {x1p|xp} $name]} continue
        if {[$other getWidth] > [$master getWidth] && ($best eq "" || [$other getWidth] < [$best getWidth])} {
          set best $other
        }
      }
    }
    if {$best ne ""} {
      replace_cell [$driver getName] [$best getName]
      puts "slew ($side): [$driver getName] [$master getName] to [$best getName]"
      incr resized
    }
  }
  puts "slew ($side): [llength $drivers] drivers over $limit ps, $resized resized"
  return [llength $drivers]
}

# parasitics from the routed layout, read for each corner
proc routed_parasitics {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_corner_parasitics $spef
}

proc read_corner_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# shift paths in the flow
# the functional constraints hold scan_en and scan_in by case analysis, so
# the flow frees them and gives scan_in the shift mode's earliest arrival,
# which lets hold repair see the first register of each chain; the late
# edge is kept at the mean arrival, well inside the core period
proc scan_timing {} {
  unset_case_analysis [get_ports {scan_en scan_in*}]
  set outside [at_mean_arrival core_clk]
  set core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
  set_input_delay {*}$outside 0 $core_inputs
  set outside [at_mean_arrival ring_clk]
  set_input_delay {*}$outside 0 [get_ports {scan_in[14] scan_in[15]}]

  # the crossing constraints cut hold from core_clk to ring_clk, so scan_en
  # also gets its earliest arrival against ring_clk, for hold repair on the
  # scan muxes of chains 14 and 15. A late edge here would add a 909 ps
  # crossing bound into every core register, which mode shift does not have
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}

# clock pin slew
# the tree builder works to the design's 200 ps transition limit, while
# clock pins must stay under 60 ps at the typical corner (about 68 ps at the
# slow one); every driver of a clock pin over the limit at the slow corner
# goes one size up; returns the number of drivers over the limit
proc repair_clock_slew {limit {resize 1}} {
  set larger {
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  }
  set block [ord::get_db_block]
  set drivers {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  set resized 0
  if {!$resize} {
    return [llength $drivers]
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[dict exists $larger $master]} {
      replace_cell [$driver getName] [dict get $larger $master]
      incr resized
    } else {
      puts "clock slew: [$driver getName] ($master) has no larger size"
    }
  }
  puts [format "clock slew: %d drivers over %.0f ps (worst %.1f ps), %d resized" [llength $drivers] $limit $worst $resized]
  return [llength $drivers]
}
