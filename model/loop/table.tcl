# Credit loop trial table
#   tclsh table.tcl FOLDER TRIALS ALLOCATOR_TRIALS SHARES

lassign $argv folder trials allocator_trials shares
set goal_area 9400.0

proc fail {message} {
  puts stderr "loop table: $message"
  exit 1
}

# Read the words of one line that begins with a key
proc figure {file key} {
  if {![file readable $file]} {
    fail "no file $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $key} {
      return [lrange $line 1 end]
    }
  }
  fail "no $key line in $file"
}

# Tile: cells, loop-input and overall slack of the estimate, outline
puts "Port tile, synthesis at SS (slack by the layout estimate, ps) and the floorplan stage's outline"
puts [format "%-26s %7s %12s %8s %12s %17s %9s  %s" trial cells "loop input" change worst "die um" "area um2" \
  "goal [format %.0f $goal_area] um2"]
set base_slack ""
foreach trial $trials {
  set cells [lindex [figure $folder/$trial/tile/figures.txt cells] 0]
  set loop [figure $folder/$trial/tile/figures.txt ports_slack]
  set worst [figure $folder/$trial/tile/figures.txt worst_slack]
  lassign [figure $folder/$trial/outline.txt die] width height
  set slack [lindex $loop 0]
  if {$base_slack eq ""} {
    set base_slack $slack
  }
  set area [expr {$width * $height}]
  set verdict [expr {$area <= $goal_area ? "within" : "over"}]
  puts [format "%-26s %7d %12.1f %+8.1f %12.1f %8.2f x %6.2f %9.1f  %s" $trial $cells $slack \
    [expr {$slack - $base_slack}] [lindex $worst 0] $width $height $area $verdict]
}
puts ""
puts "Latest paths"
foreach trial $trials {
  lassign [figure $folder/$trial/tile/figures.txt ports_slack] slack from to
  puts [format "%-26s loop input %s to %s" $trial $from $to]
  lassign [figure $folder/$trial/tile/figures.txt worst_slack] slack from to
  puts [format "%-26s overall    %s to %s" "" $from $to]
}

# Switch allocator alone: the worst path counts against the share
puts ""
puts "Switch allocator alone, synthesis at SS with ideal wires at its ports (ps)"
set header [format "%-26s" trial]
foreach share $shares {
  append header [format "  %9s %8s %6s" "path/$share" margin cells]
}
puts $header
foreach trial $allocator_trials {
  set line [format "%-26s" $trial]
  foreach share $shares {
    set file $folder/$trial/allocator$share/figures.txt
    set slack [lindex [figure $file worst_slack] 0]
    set cells [lindex [figure $file cells] 0]
    append line [format "  %9.1f %+8.1f %6d" [expr {$share - $slack}] $slack $cells]
  }
  puts $line
}
puts ""
puts "Latest paths"
foreach trial $allocator_trials {
  foreach share $shares {
    lassign [figure $folder/$trial/allocator$share/figures.txt worst_slack] slack from to
    puts [format "%-26s %3s ps  %s to %s" $trial $share $from $to]
  }
}
