# the database that CHECK_DB names, or else the final one when it is newer
# than the placed one; it is read, and its path returned
proc read_check_database {check} {
  global build
  if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
  } else {
    set database ""
    foreach candidate [list $::env(PROJECT_ROOT)/build/mfr/final.odb $build/5_place.odb] {
      if {[file exists $candidate] && ($database eq "" || [file mtime $candidate] > [file mtime $database])} {
        set database $candidate
      }
    }
  }
  if {$database eq "" || ![file exists $database]} {
    error "$check: no database to read"
  }
  read_db $database
  return $database
}
