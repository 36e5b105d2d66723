# scan_en tree of a routed database in mode shift at one corner: slack from
# the port by capture clock, insertion and slew at the scan enable pins, and
# the tree's buffers; CORNER is SS, TT or FF, CHECK_DB and CHECK_SPEF the
# layout, REPORT the figures, one name and value a line
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "scan_en figures: corner $corner is none of SS, TT and FF"
}
set database [file normalize $::env(CHECK_DB)]
set spef [file normalize $::env(CHECK_SPEF)]
set report_file [file normalize $::env(REPORT)]
foreach input [list $database $spef] {
  if {![file isfile $input]} {
    error "scan_en figures: no file $input"
  }
}

# libraries of the corner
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

# layout
read_db $database
read_spef $spef

# the constraints source their neighbours by paths from the project root
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# worst slack by capture clock
# every path from the port counts, the other clock's budget under its
# shift-period bound as well, so each figure names its launch clock
set port [get_ports scan_en]
set figures [dict create corner $corner]
foreach {check side} {setup max hold min} {
  foreach clock {core_clk ring_clk} {
    set worst {}
    foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      error "scan_en figures: no $check path from scan_en to $clock"
    }
    set name scan_en_${check}_[regsub {_clk$} $clock {}]
    dict set figures ${name}_ps [ps [$worst slack]]
    dict set figures ${name}_endpoint [get_full_name [get_property $worst endpoint]]
    dict set figures ${name}_launch [get_name [get_property $worst startpoint_clock]]
  }
}

# tree from the port
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
if {$net eq "NULL"} {
  error "scan_en figures: the scan_en port has no net"
}
set nets [list $net]
set enables {}
set reached {}
set flops 0
set gates 0
set buffers 0
set other_loads 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # spare cells have their SE pins tied low by design and are not on the tree
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend enables [$inst getName]/SE
      dict set reached [$inst getName] 1
      if {[string match SDFH* $master]} {
        incr flops
      } else {
        incr gates
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      incr other_loads
    }
  }
}
if {![llength $enables]} {
  error "scan_en figures: scan_en reaches no SE pin"
}

# scan flops off the tree
set off_tree 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && ![dict exists $reached [$inst getName]]} {
    incr off_tree
  }
}
dict set figures scan_en_se_pins [llength $enables]
dict set figures scan_en_se_flops $flops
dict set figures scan_en_se_gates $gates
dict set figures scan_en_flops_off_tree $off_tree
dict set figures scan_en_buffers $buffers
dict set figures scan_en_other_loads $other_loads

# insertion and slew at the enable pins
# read after the path search above: the port's input delays hang on
# reference pins in the clock trees, and before the search reaches those
# pins the port reads -INF and the enable pins only part of their arrivals.
# Insertion counts from the input delay at the port, so it carries the
# driving cell's delay into the port's net, about a picosecond
set port_pin [sta::get_port_pin $port]
set port_late [get_property $port_pin arrival_max_rise]
set port_early [get_property $port_pin arrival_min_rise]
if {abs($port_late) > 1e6 || abs($port_early) > 1e6} {
  error "scan_en figures: no arrival at the scan_en port"
}
set late {}
set early {}
set worst_slew -1
foreach name $enables {
  set pin [get_pins $name]
  set max_arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set min_arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  if {abs($max_arrival) > 1e6 || abs($min_arrival) > 1e6} {
    error "scan_en figures: no arrival at $name"
  }
  lappend late [expr {$max_arrival - $port_late}]
  lappend early [expr {$min_arrival - $port_early}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
foreach {side values} [list late $late early $early] {
  dict set figures scan_en_${side}_min_ps [format %.1f [tcl::mathfunc::min {*}$values]]
  dict set figures scan_en_${side}_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  dict set figures scan_en_${side}_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]
}
dict set figures scan_en_slew_max_ps [format %.1f $worst_slew]
dict set figures scan_en_slew_max_pin $worst_slew_pin

# report
dict for {name value} $figures {
  if {$value eq ""} {
    error "scan_en figures: $name is empty"
  }
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
dict for {name value} $figures {
  puts $report "$name $value"
  puts "$name $value"
}
close $report
