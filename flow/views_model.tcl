# the nominal model with the block's derated figures put in: a max library
# (setup checks, late clock-to-output) and a min library (hold checks, early
# clock-to-output), read by a chip with read_liberty -max and -min
set views $::env(VIEWS_DIR)
set name mfr_$::env(VIEW_MODE)_$::env(VIEW_CODE)
set work $views/work

proc fail {message} {
  puts stderr "views model: $message"
  exit 1
}

# block figures
set arcs {}
set arrivals {}
set insertion {}
set clock_port {}
set source [open $work/block_$::env(VIEW_MODE)_$::env(VIEW_CODE).txt]
foreach line [split [read $source] \n] {
  switch -regexp -matchvar field -- $line {
    {^input (\S+) (\S+) (max|min) (rise|fall) \S+ (\S+) \S+$} {
      lassign $field - port clock side rf arc
      dict set arcs $port,$clock,$side,$rf $arc
    }
    {^(?:output|arrival) (\S+) (\S+) (max|min) (rise|fall) (\S+)} {
      lassign $field - port clock side rf arrival
      dict set arrivals $port,$clock,$side,$rf $arrival
    }
    {^insertion (\S+) (\S+) (rise|fall) (\S+) (\S+)$} {
      lassign $field - clock port rf early late
      dict set insertion $port,min,$rf $early
      dict set insertion $port,max,$rf $late
    }
    {^clock } - {^$} {}
    default {
      fail "unread line in the block figures: $line"
    }
  }
}
close $source

# output loads of the block's constraints
set loads {}
set sdc [open $work/$name.sdc]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load port]} {
    dict set loads $port $load
  }
}
close $sdc

# linear in load, as the timing engine reads a one-axis table
proc at_load {index values load} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $index $i+1] < $load} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc numbers {text} {
  string map {, " "} $text
}

set source [open $work/${name}_nominal.lib]
set nominal [split [read $source] \n]
close $source

foreach side {max min} {
  set lines {}
  set kept {}
  set used 0
  foreach line $nominal {
    if {[regexp {^library \((\S+)\)} $line]} {
      set line "library (${name}_$side) \{"
      lappend lines $line "  comment : \"mfr $::env(VIEW_MODE) mode, $::env(VIEW_CODE), $side library; [string trim $::env(VIEW_HEADER)]\";"
      continue
    }
    if {[regexp {^\s*comment\s*:} $line]} {
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*capacitance : (\S+);} $line -> capacitance
    regexp {^\s*related_pin : "(\S+)";} $line -> related
    regexp {^\s*timing_type : (\S+);} $line -> type
    regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    regexp {^\s*index_1\("([^"]+)"\)} $line -> index
    if {![regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      lappend lines $line
      continue
    }
    set rf [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
    switch -- $type {
      setup_rising - hold_rising {
        set check [expr {$type eq "setup_rising" ? "max" : "min"}]
        if {[dict exists $arcs $pin,$related,$check,$rf]} {
          set line $head[format %.5f [dict get $arcs $pin,$related,$check,$rf]]$tail
          incr used
        } else {
          lappend kept "$pin $type $rf"
        }
      }
      rising_edge {
        if {$table in {cell_rise cell_fall}} {
          if {![dict exists $arrivals $pin,$related,$side,$rf]} {
            fail "no $side clock-to-output arrival for $pin ($rf) in the block figures"
          }
          if {![dict exists $loads $pin]} {
            fail "no output load for $pin in the block's constraints"
          }
          set values [numbers $values]
          set offset [expr {[dict get $arrivals $pin,$related,$side,$rf] \
            - [at_load [numbers $index] $values [expr {[dict get $loads $pin] + $capacitance}]]}]
          set moved {}
          foreach value $values {
            lappend moved [format %.5f [expr {$value + $offset}]]
          }
          set line $head[join $moved ,]$tail
          incr used
        }
      }
      min_clock_tree_path - max_clock_tree_path {
        set tree [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
        if {![dict exists $insertion $pin,$tree,$rf]} {
          fail "no clock insertion for $pin in the block figures"
        }
        set line $head[format %.5f [dict get $insertion $pin,$tree,$rf]]$tail
        incr used
      }
      default {
        fail "unexpected timing type $type at pin $pin"
      }
    }
    lappend lines $line
  }
  set target [open $views/${name}_$side.lib w]
  puts -nonewline $target [join $lines \n]
  close $target
  puts "views model: ${name}_$side.lib, $used tables from the block's figures, [llength $kept] kept nominal"
  foreach item $kept {
    puts "  nominal: $item"
  }
}
