source flow/top/settings.tcl
read_db $build/final/$top.odb
file mkdir $build/views

# ABSTRACT
# Every layer that the top uses is blocked over the whole die, with its pins on the edges.
write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
