# Options of the layout tool that OpenROAD's commands do not have.

# The tree builder spends skew on timing unless its skew is bounded, and builds to a slew target.
proc tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# Evens out a routed clock tree against extracted wires, and routes the change.
proc even_routed_tree {skew slew rules rounds} {
  repair_clock_tree -max_skew $skew -max_slew $slew -rounds $rounds \
    -extract_args [list -ext_model_file $rules]
}
