# Spine repeaters of the top

# Return the spine's load pins, every spine_in pin of the tiles
proc spine_loads {} {
  set loads {}
  foreach inst [tiles] {
    foreach iterm [$inst getITerms] {
      if {[string match spine_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Return the nets of the planned spine repeaters, inputs and outputs
proc spine_repeater_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spine_repeater* [$inst getName]]} {
      foreach pin {A Y} {
        dict set nets [[[$inst findITerm $pin] getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Keep the spine on M2 to M5. Its segments of about 120 um otherwise went up
# to M6 and M7, where the clock's H-tree, the allocator loop and the credit
# nets run, and these missed by up to 24 ps after routing.
proc keep_spine_low {} {
  set names [spine_repeater_nets]
  if {[llength $names]} {
    keep_on_layers [get_nets $names] M2-M5
  }
  puts "spine: [llength $names] nets kept on M2 to M5"
}
