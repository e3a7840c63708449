# Synthesis figures in plain words
#   tclsh synth_figures.tcl FOLDER [PORT ..]

set folder [lindex $argv 0]
set ports [lrange $argv 1 end]

proc fail {message} {
  puts stderr "synth_figures: $message"
  exit 1
}

proc read_file {name} {
  if {![file readable $name]} {
    fail "no file $name"
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Cells and area from the results
set results [read_file $folder/results.txt]
foreach word {cells area} {
  if {![regexp -line "^$word (\[0-9.\]+)\$" $results -> value]} {
    fail "no $word line in $folder/results.txt"
  }
  puts "$word $value"
}

# Paths of the layout estimate, the latest of each kind
set paths {}
foreach line [split [read_file $folder/estimate.txt] \n] {
  if {[regexp {^Path from (\S+) to (\S+): starts at \S+, arrives at \S+, is needed at \S+, slack (\S+)$} $line -> from to slack]} {
    lappend paths [list $slack $from $to]
  }
}
if {[llength $paths] == 0} {
  fail "no path in $folder/estimate.txt"
}
set paths [lsort -real -index 0 $paths]
puts "worst_slack [join [lindex $paths 0]]"

# Worst of those paths that start at one of the named ports, any bit of a bus
if {[llength $ports]} {
  set found {}
  foreach path $paths {
    regsub {\[[0-9]+\]$} [lindex $path 1] {} base
    if {$base in $ports} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    fail "no path from [join $ports {, }] among the paths of $folder/estimate.txt"
  }
  puts "ports_slack [join $found]"
}
