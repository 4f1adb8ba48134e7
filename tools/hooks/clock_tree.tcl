# CLOCK TREES
# The place-and-route tool's tree builder, given the limits that a level's clock tree stage sets as
# a dictionary: skew, sink_slew (at register clock pins), slew (aimed at on the tree's own nets) and
# sink_cluster_size (registers that one leaf buffer drives). The stages call it by this name.
proc build_clock_trees {limits} {
  set options {}
  dict for {name value} $limits {
    switch -- $name {
      skew { lappend options -max_skew $value }
      sink_slew { lappend options -max_sink_slew $value }
      slew { lappend options -max_slew $value }
      sink_cluster_size { lappend options -sink_clustering_size $value }
      default { error "no clock tree limit named $name" }
    }
  }
  clock_tree_synthesis {*}$options
}
