source flow/top/settings.tcl
set corner [string toupper $::env(VIEW_CORNER)]
set name ${top}_[string tolower $corner]
file mkdir $build/views

# One corner alone in the session, since with several loaded every view takes the slow corner's
# clock-to-output. The view is of functional mode, with the ports' drivers left out.
read_db $build/final/$top.odb
foreach lib [concat $libs($corner) $partition_libs($corner)] { read_liberty $lib }
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $mode_sdc(func)
set_propagated_clock [all_clocks]
read_spef $build/final/$top.spef

write_timing_model -library_name $name -cell_name $top $build/views/$name.lib
report_clock_latency -digits 1
