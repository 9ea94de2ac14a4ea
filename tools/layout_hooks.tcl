# Options of the layout tool that OpenROAD's commands do not have.

# The tree builder spends skew on timing unless its skew is bounded, and builds to a slew target.
proc tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}
