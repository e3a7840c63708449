# Equivalence reference and job for one level

set top $::env(SYNTH_TOP)
set dir $::env(EQ_DIR)
file mkdir $dir/in
source $::env(FLOW_DIR)/common/cells.tcl
set_thread_count $::env(THREADS)

# Read the same libraries and RTL as synthesis
set libs [corner_libs SS]
foreach lib $libs {
  read_liberty $lib
}
set options [list -top $top]
foreach box [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$box ne ""} {
    lappend options -blackbox $box
  }
}
read_rtl {*}$options {*}[split [string trim $::env(SYNTH_FILES)]]

# Take the scan outputs off, since the RTL ties them low and the layout stitches them
remove_ports scan_out
write_reference -findings $dir/in/ref.findings $dir/in/ref.v

# Write the job, run from $dir with every input one folder below
set golden [list in/ref.v]
set candidate [list in/net.v]
if {[file exists $dir/in/ref.v.boxes]} {
  lappend golden in/ref.v.boxes
  lappend candidate in/ref.v.boxes
}
set job [open $dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['[join $golden "', '"]'\]"
puts $job "  - \['[join $candidate "', '"]'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libs "', '"]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(EQ_WALL)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
