source flow/partition/settings.tcl
set corner [string toupper $::env(VIEW_CORNER)]
set name ${top}_[string tolower $corner]
file mkdir $build/views

# One corner alone in the session, since with several loaded every view takes the slow corner's
# clock-to-output. The constraints leave the ports' drivers out for the view, else the clock port's
# driver would be counted into every arc.
read_db $build/final/$top.odb
foreach lib $libs($corner) { read_liberty $lib }
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_body
read_sdc $sdc_scan
set_propagated_clock [all_clocks]
read_spef $build/final/$top.spef

write_timing_model -library_name $name -cell_name $top $build/views/$name.lib
report_clock_latency -digits 1
