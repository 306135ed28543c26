# laypnr's own options and commands, for the layout scripts of flow/

# Clock tree bounds
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and copies gates of the clock network unless told not to.
proc clock_tree_bounds {max_skew max_slew} {
    list -max_skew $max_skew -max_slew $max_slew -no_gate_clones
}

# Router markers left after detailed routing, after laypnr's own clean-up pass
proc route_markers {} {
    finish_route
}
