# Layout tool commands of its own, by the names that the layout scripts call

# Bound the clock tree's skew, so that the builder does not spend it on timing
proc clock_tree_bounded {skew args} {
  clock_tree_synthesis {*}$args -max_skew $skew
}

# Extract the routed wires for timing, with the extraction rules given
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair the design rules, also on nets from ports under case analysis
proc repair_design_case_ports {} {
  repair_design -case_ports
}

# Repair setup by threshold swaps alone, each change timed
proc repair_setup_vt_only {args} {
  repair_timing -setup -sequence vt_swap {*}$args
}
