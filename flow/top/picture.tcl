source flow/top/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $partition_lef
read_def $build/final/$top.def

save_image -width 2400 $build/final/$top.png
save_image -width 1000 $build/final/${top}_small.png
