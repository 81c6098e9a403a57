source flow/settings.tcl

# leakage of the final layout at each corner of the flow, by cell group, in mW; activity does not enter leakage
set ::clock_tree_built 1
load_stage $results_dir/8_final.odb
foreach corner $corners {
  with_output_to_variable text {report_power -scene $corner -format json -digits 6}
  set row [list "leakage $corner"]
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp "\"$group\": \\{\[^\\}\]*\"leakage\": (\[-0-9.e+\]+)" $text -> watts]} {
      error "no leakage of $group at the $corner corner"
    }
    lappend row [format "%s %.3f" [string tolower $group] [expr {$watts * 1e3}]]
  }
  puts [join $row ", "]
}
