# The platform's RC script writes the estimator's via resistances into the technology, a thousandth of
# the technology LEF's ohms a cut, and extraction reads them from there. Sign-off extracts with the
# LEF's values, so extraction runs with those put back, and the estimator's are restored after it.
proc lef_cut_resistances {} {
  set cuts {}
  set layer ""
  set input [open $::env(TECH_LEF)]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line] && $layer ne ""} {
      dict set cuts $layer {}
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && [dict exists $cuts $layer]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $input
  dict for {layer ohms} $cuts {
    if {$ohms eq ""} {
      error "cut layer $layer has no resistance in $::env(TECH_LEF)"
    }
  }
  if {![dict size $cuts]} {
    error "no cut layer in $::env(TECH_LEF)"
  }
  return $cuts
}

# Runs a script with the LEF's cut resistances in the technology.
proc with_lef_cuts {body} {
  set tech [ord::get_db_tech]
  set estimates {}
  dict for {layer ohms} [lef_cut_resistances] {
    set cut [$tech findLayer $layer]
    dict set estimates $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  set code [catch {uplevel 1 $body} result options]
  dict for {layer ohms} $estimates {
    [$tech findLayer $layer] setResistance $ohms
  }
  return -options $options $result
}
