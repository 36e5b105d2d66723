source $::env(PROJECT_ROOT)/flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set code [dict get {slow SS fast FF} $corner]

# one corner a session: with several loaded, the fast view took the slow
# corner's clock-to-output
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      SEQ_${vt}_${code}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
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
write_sdc -no_timestamp $views/mfr_${mode}_$code.sdc
if {$mode eq "func"} {
  write_timing_model -library_name mfr_$code -cell_name mfr $views/mfr_$code.lib
}
report_checks -path_delay max -through [get_ports {rec_tvalid cand_valid}] -group_path_count 2 -format end
report_checks -path_delay min -through [get_ports {rec_tvalid cand_valid}] -group_path_count 2 -format end

# block figures for the comparison with the timing model
if {$mode eq "func"} {
  set figures [open $views/block_$code.txt w]
  puts $figures "mean_arrival core_clk [mean_clock_arrival core_clk]"
  foreach {port side} {rec_tvalid max rec_tlast max cand_ready max rec_tready max cand_valid max
      rec_tvalid min rec_tlast min cand_ready min rec_tready min cand_valid min} {
    set path [lindex [find_timing_paths -through [get_ports $port] -path_delay $side -group_path_count 1] 0]
    puts $figures [format "slack %s %s %.2f" $port $side [get_property $path slack]]
  }
  close $figures
}
