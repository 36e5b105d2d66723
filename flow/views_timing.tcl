source $::env(PROJECT_ROOT)/flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set code [dict get {slow SS typical TT fast FF} $corner]
set name mfr_${mode}_$code

# one corner a session: with several loaded, the fast view took the slow
# corner's clock-to-output
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      SEQ_${vt}_${code}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/liberty_suppressions.tcl
read_db $final_dir/final.odb
read_spef $views/mfr.spef

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp $views/work/$name.sdc

# write_sdc lists the macros' derates in an order that changes from run to
# run, so they are sorted for a file that repeats
set source [open $views/work/$name.sdc]
set lines [split [read -nonewline $source] \n]
close $source
set pattern {^set_timing_derate .*get_lib_cells}
set first [lsearch -regexp $lines $pattern]
if {$first >= 0} {
  set derates [lsort [lsearch -all -inline -regexp $lines $pattern]]
  set lines [linsert [lsearch -all -inline -not -regexp $lines $pattern] $first {*}$derates]
}
set target [open $views/work/$name.sdc w]
puts $target [join $lines \n]
close $target

# the model writer sets the derates aside and keeps only the late
# clock-to-output, so its arcs are nominal; the block's own derated figures
# replace them below, and the early clock-to-output goes to a min library
write_timing_model -library_name $name -cell_name mfr $views/work/${name}_nominal.lib

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# block figures, port by port
# inputs: the external arrival that the budget gives and the arc that the
# model needs for it (data delay less the capture clock's latency, plus the
# register's own setup or hold); outputs: the clock-to-output arrival and
# the external delay; each with the block's own slack
set figures [open $views/work/block_${mode}_$code.txt w]
set clocks [get_clocks *]
set uncertainty {}
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} {
    continue
  }
  foreach clock $clocks {
    foreach side {max min} {
      foreach rf {rise fall} {
        set end [lindex [find_timing_paths -${rf}_from $port -to $clock -path_delay $side] 0]
        if {$end ne "" && ![$end is_check]} {
          # a port with a budget against each clock (scan_en in mode shift):
          # the worst path may come from the other clock under a bound, so
          # the worst check among all the port's paths is taken instead
          set end {}
          foreach candidate [find_timing_paths -${rf}_from $port -to $clock -path_delay $side \
              -group_path_count 100000 -endpoint_path_count 4] {
            if {[$candidate is_check] && ($end eq "" || [$candidate slack] < [$end slack])} {
              set end $candidate
            }
          }
        }
        if {$end eq "" || ![$end is_check]} {
          continue
        }
        set start [ps [[[$end path] start_path] arrival]]
        set data [expr {[ps [$end data_arrival_time]] - $start}]
        set latency [ps [$end target_clk_delay]]
        set check [ps [$end margin]]
        set capture [ps [[$end target_clk_path] arrival]]
        if {$side eq "max"} {
          # a port path spans one period of its clock
          set capture [expr {$capture + [ps [[$end target_clk] period]]}]
        }
        set required [ps [$end data_required_time]]
        if {$side eq "max"} {
          set arc [expr {$data - $latency + $check}]
          set allowance [expr {$capture - $check - $required}]
        } else {
          set arc [expr {$latency - $data + $check}]
          set allowance [expr {$required - $capture - $check}]
        }
        dict set uncertainty [get_name $clock] $side [format %.3f $allowance]
        puts $figures [format "input %s %s %s %s %.3f %.3f %.3f" $port_name [get_name $clock] $side $rf \
          $start $arc [ps [$end slack]]]
      }
    }
  }
}
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  foreach clock $clocks {
    foreach side {max min} {
      foreach rf {rise fall} {
        set end [lindex [find_timing_paths -from $clock -${rf}_to $port -path_delay $side -unconstrained] 0]
        if {$end eq ""} {
          continue
        }
        set arrival [ps [$end data_arrival_time]]
        if {[$end is_output_delay]} {
          set external [expr {[ps [$end margin]] - [ps [$end target_clk_delay]]}]
          puts $figures [format "output %s %s %s %s %.3f %.3f %.3f" $port_name [get_name $clock] $side $rf \
            $arrival $external [ps [$end slack]]]
        } else {
          puts $figures [format "arrival %s %s %s %s %.3f" $port_name [get_name $clock] $side $rf $arrival]
        }
      }
    }
  }
}

# clock insertion, early and late, over every clocked pin of the tree
foreach clock $clocks {
  set clock_name [get_name $clock]
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  set half [ps [expr {[[sta::find_clock $clock_name] period] / 2}]]
  foreach rf {rise fall} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set offset [expr {$rf eq "fall" ? $half : 0.0}]
      set value [get_property $pin arrival_min_$rf]
      if {$value ne "" && abs($value) < 1e6} {
        lappend early [expr {$value - $offset}]
        lappend late [expr {[get_property $pin arrival_max_$rf] - $offset}]
      }
    }
    if {[llength $early]} {
      puts $figures [format "insertion %s %s %s %.3f %.3f" $clock_name $clock_port $rf \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  puts $figures [format "clock %s %s %.3f %s %s" $clock_name $clock_port [ps [[sta::find_clock $clock_name] period]] \
    [dict get $uncertainty $clock_name max] [dict get $uncertainty $clock_name min]]
}
close $figures
