source flow/partition/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $ram_masters { read_lef $platform/lef/$master.lef }
read_def $build/final/$top.def

save_image -width 1600 $build/final/$top.png
save_image -width 800 $build/final/${top}_small.png
