# the timing models read back as a chip would read them, a max and a min
# library under a wrapper, with the external arrivals and delays that the
# block saw at every port; each port's slack at the model, by side and edge,
# must equal the block's own within the tolerance
set views $::env(VIEWS_DIR)
set name mfr_$::env(VIEW_MODE)_$::env(VIEW_CODE)
set figures_file $views/work/block_$::env(VIEW_MODE)_$::env(VIEW_CODE).txt
set max_lib $views/${name}_max.lib
set min_lib $views/${name}_min.lib
if {[info exists ::env(VIEW_LIBS)]} {
  lassign $::env(VIEW_LIBS) max_lib min_lib
}
set tolerance 3.0

set inputs {}
set outputs {}
set clocks {}
set source [open $figures_file]
foreach line [split [read $source] \n] {
  switch -regexp -matchvar field -- $line {
    {^input (\S+) (\S+) (max|min) (rise|fall) (\S+) \S+ (\S+)$} {
      lassign $field - port clock side rf external slack
      dict set inputs $port $clock $side $rf [list $external $slack]
    }
    {^output (\S+) (\S+) (max|min) (rise|fall) \S+ (\S+) (\S+)$} {
      lassign $field - port clock side rf external slack
      dict set outputs $port $clock $side $rf [list $external $slack]
    }
    {^clock (\S+) (\S+) (\S+) (\S+) (\S+)$} {
      lassign $field - clock port period setup hold
      dict set clocks $clock [list $port $period $setup $hold]
    }
    {^(arrival|insertion) } - {^$} {}
    default {
      puts "FAIL  views check: unread line in $figures_file: $line"
      exit 1
    }
  }
}
close $source
if {![dict size $inputs] || ![dict size $outputs] || ![dict size $clocks]} {
  puts "FAIL  views check: $figures_file holds no input, output or clock figures"
  exit 1
}

read_liberty -max $max_lib
read_liberty -min $min_lib

# wrapper, with the model's own ports
set source [open $max_lib]
set text [read $source]
close $source
set widths {}
foreach {- type from to} [regexp -all -inline {type \("(\S+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
  dict set widths $type "\[$from:$to\]"
}
set declarations {}
set names {}
foreach {- kind port direction} [regexp -all -inline {\n    (pin|bus)\("([^"\[]+)"\) \{\s*(?:bus_type : \S+;\s*)?direction : (\S+);} $text] {
  set range [expr {$kind eq "bus" ? "[dict get $widths $port] " : ""}]
  lappend declarations "  $direction $range$port;"
  lappend names $port
}
set model [open $views/work/check_$name.v w]
puts $model "module chip ([join $names {, }]);\n[join $declarations \n]\n  mfr u_mfr ([join [lmap port $names {string cat .$port ($port)}] {, }]);\nendmodule"
close $model
read_verilog $views/work/check_$name.v
link_design chip

# the block's clocks, and its external arrivals and delays port by port
dict for {clock values} $clocks {
  lassign $values port period setup hold
  create_clock -name $clock -period $period [get_ports $port]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
}
set_propagated_clock [all_clocks]

# each port's budget is against one clock, and the block bounds its own
# crossings, so the wrapper times no port path from one clock to the other
foreach from [dict keys $clocks] {
  foreach to [dict keys $clocks] {
    if {$from ne $to} {
      set_false_path -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
foreach {kind table} [list input $inputs output $outputs] {
  dict for {port by_clock} $table {
    set add {}
    dict for {clock by_side} $by_clock {
      dict for {side by_rf} $by_side {
        dict for {rf values} $by_rf {
          set_${kind}_delay -clock $clock -$side -$rf {*}$add [lindex $values 0] [get_ports $port]
        }
      }
      set add -add_delay
    }
  }
}
set source [open $views/work/$name.sdc]
set sdc_lines [split [read $source] \n]
close $source
foreach line $sdc_lines {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load port] && [dict exists [dict merge $inputs $outputs] $port]} {
    set_load $load [get_ports $port]
  }
}

# comparison
set compared 0
set worst 0.0
set groups {}
set misses {}
foreach {kind table} [list input $inputs output $outputs] {
  dict for {port by_clock} $table {
    set pin [get_ports $port]
    dict for {clock by_side} $by_clock {
      dict for {side by_rf} $by_side {
        dict for {rf values} $by_rf {
          if {$kind eq "input"} {
            set end [lindex [find_timing_paths -${rf}_from $pin -to [get_clocks $clock] -path_delay $side] 0]
          } else {
            set end [lindex [find_timing_paths -from [get_clocks $clock] -${rf}_to $pin -path_delay $side] 0]
          }
          set own [lindex $values 1]
          if {$end eq ""} {
            lappend misses "$port $clock $side $rf: no path at the model, block $own ps"
            continue
          }
          set slack [expr {[$end slack] * 1e12}]
          set difference [expr {$slack - $own}]
          incr compared
          set group "[regsub {\[\d+\]$} $port {}] $clock"
          if {[dict exists $groups $group $side]} {
            lassign [dict get $groups $group $side] count worst_own worst_model
            dict set groups $group $side [list [incr count] [expr {min($own, $worst_own)}] [expr {min($slack, $worst_model)}]]
          } else {
            dict set groups $group $side [list 1 $own $slack]
          }
          if {abs($difference) > abs($worst)} {
            set worst $difference
          }
          if {abs($difference) > $tolerance} {
            lappend misses [format "%s %s %s %s: model %+.2f ps, block %+.2f ps, difference %+.2f ps" \
              $port $clock $side $rf $slack $own $difference]
          }
        }
      }
    }
  }
}

puts [format "views check %s: %d arcs compared, worst difference %+.2f ps, tolerance %.1f ps" \
  $name $compared $worst $tolerance]

# worst slack of each port group, block and model
foreach group [lsort [dict keys $groups]] {
  foreach side {max min} {
    if {![dict exists $groups $group $side]} continue
    lassign [dict get $groups $group $side] count own model
    puts [format "  %-22s %s  block %+9.2f ps  model %+9.2f ps  %4d arcs" $group \
      [expr {$side eq "max" ? "setup" : "hold "}] $own $model $count]
  }
}
foreach miss $misses {
  puts "FAIL  $miss"
}
if {[llength $misses]} {
  puts "FAIL  views check $name: [llength $misses] arcs differ by more than $tolerance ps"
  exit 1
}
