source $::env(PROJECT_ROOT)/flow/load.tcl

source $::env(PROJECT_ROOT)/scripts/check_database.tcl
set database [read_check_database "stage slack check"]
puts "checking $database"

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# a routed database has its tree, so clocks are propagated and the wires
# extracted; a placed one is timed with ideal clocks and estimated wires
if {$routed} {
  set ::clock_tree_built 1
}
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(TMPDIR) stage_slack_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set timing "routed, propagated clocks"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set timing "placed, ideal clocks"
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# the bar is for the routed layout; a placed one is judged only on request
set judge [expr {$routed || ([info exists ::env(STAGE_SLACK_JUDGE)] && $::env(STAGE_SLACK_JUDGE))}]
set low 0.0
set high 150.0

# stage registers, clones included
set stages {}
foreach cell [get_cells *stage*] {
  set name [get_full_name $cell]
  if {![regexp {(^|/)stage([0-9][0-9])_} $name -> prefix stage]} continue
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
  dict lappend stages $stage $cell
}
if {![dict size $stages]} {
  error "stage slack check: no stageNN_ registers in $database"
}

# synthesis names a register that drives a unit output after the output, so
# such a register takes the stage of the register that the RTL assigns to
# that output; others that feed the packer are shown without a stage
source $::env(PROJECT_ROOT)/scripts/hierarchy.tcl
proc output_stages {module} {
  set found {}
  set file [file join $::env(PROJECT_ROOT) rtl $module.sv]
  if {![file exists $file]} {
    return $found
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*assign\s+(\w+)\s*=\s*stage([0-9][0-9])_\w+\s*;} $line -> port stage]} {
      dict set found $port $stage
    }
  }
  close $channel
  return $found
}

proc feeds_packer {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match u_packer/* [$inst getName]]} {
        return 1
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set unstaged {}
set read_port {}
set module_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_solver/* $name] || [regexp {(^|/)stage[0-9][0-9]_} $name]} continue
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {[regexp {^u_solver/read_} $name]} {
    lappend read_port [get_cells $name]
    continue
  }
  set module [parent_module $inst]
  if {![dict exists $module_stages $module]} {
    dict set module_stages $module [output_stages $module]
  }
  regexp {([A-Za-z_][A-Za-z0-9_]*)[^/]*$} $name -> base
  if {[dict exists $module_stages $module $base]} {
    dict lappend stages [dict get $module_stages $module $base] [get_cells $name]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [feeds_packer [$iterm getNet]]} {
      lappend unstaged [get_cells $name]
      break
    }
  }
}

puts "setup slack at the slow corner, $timing"
set failures 0
foreach stage [lsort [dict keys $stages]] {
  set cells [dict get $stages $stage]
  set path [lindex [find_timing_paths -to $cells -path_delay max -scenes slow -group_path_count 1] 0]
  if {$path eq ""} {
    set status FAIL
    set detail "no constrained path"
    incr failures
  } else {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set inside [expr {$slack >= $low && $slack <= $high}]
    if {!$judge} {
      set status info
    } elseif {$inside} {
      set status pass
    } else {
      set status FAIL
      incr failures
    }
    set detail [format "%+7.1f ps at %s" $slack $endpoint]
  }
  puts [format "%-5s stage%s  %4d registers  %s" $status $stage [llength $cells] $detail]
}

if {[llength $unstaged]} {
  set path [lindex [find_timing_paths -to $unstaged -path_delay max -scenes slow -group_path_count 1] 0]
  set names [lsort -unique [lmap cell $unstaged {regsub {\[.*$|\$.*$} [get_full_name $cell] {}}]]
  puts [format "note  no stage  %4d registers  %+7.1f ps at %s (named after the solver output %s, not judged)" \
    [llength $unstaged] [get_property $path slack] [get_full_name [get_property $path endpoint]] [join $names {, }]]
}

# the read port's registers load at the bank read edge, before any solver
# logic, so they are shown and not judged
if {[llength $read_port]} {
  set path [lindex [find_timing_paths -to $read_port -path_delay max -scenes slow -group_path_count 1] 0]
  puts [format "note  read port %4d registers  %+7.1f ps at %s (loaded at the bank read, not judged)" \
    [llength $read_port] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

if {$failures} {
  error "stage slack check: $failures stages outside $low to $high ps"
}
if {$judge} {
  puts "stage slack check: all passed"
} else {
  puts "stage slack check: figures only, since the bar of $low to $high ps is judged on the routed database (STAGE_SLACK_JUDGE=1 judges this one)"
}
