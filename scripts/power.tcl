# Power of one level at the workload

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: FAIL setting $name is empty"
    exit 1
  }
  return $::env($name)
}

set out [setting POWER_OUT]
file mkdir $out

# Read the libraries, the final netlist and its parasitics
foreach lib [concat [setting POWER_LIBS] $::env(POWER_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog [setting POWER_NETLIST]
link_design [setting POWER_TOP]
read_spef [setting POWER_SPEF]

# Constrain the func mode after the clock tree, with propagated clocks
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set sdc [setting POWER_SDC]
cd [file dirname [file dirname [file normalize $sdc]]]
source $sdc
cd [file normalize $out]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Read the workload's activity for this level's instance
read_saif -scope [setting POWER_SCOPE] [setting POWER_SAIF]
report_activity_annotation > activity_annotation.txt

# Check that every signal pin of a cell got its activity from the workload.
# A pin left to the tool's default would give a figure that looks plausible.
# The timer gives the pins of the ungated clock tree the clock's own activity,
# two transitions a cycle, which is what the workload gives them too.
set missing [open unannotated.txt w]
set pins 0
set clock_pins 0
set unannotated 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock"} {
      incr clock_pins
    } elseif {$origin ne "saif"} {
      incr unannotated
      puts $missing "[get_full_name $pin] $origin"
    }
  }
}
close $missing
puts "power: $pins pins, $clock_pins on the ungated clock tree, $unannotated without workload activity"

# Write every instance's power
set scene [sta::cmd_scene]
set table [open instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table

# Write the clock network's cells and the clock gates' activity
set table [open clock_cells.tsv w]
puts $table "instance\tcell"
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set inst [$pin instance]
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]"
  }
}
close $table
set table [open gates.tsv w]
puts $table "instance\tpin\tdensity\tduty"
foreach inst [get_cells * -filter {ref_name =~ ICG*}] {
  foreach pin_name {ENA SE CLK GCLK} {
    set activity [get_property [get_pins [get_full_name $inst]/$pin_name] activity]
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t$pin_name\t[lindex $activity 0]\t[lindex $activity 1]"
  }
}
close $table

# Write the nets that a hardened block's outputs drive, whose switching the
# timer gives to no instance, so that it can be reported on its own
set table [open macro_nets.txt w]
close $table
if {$::env(POWER_MACRO_CELL) ne ""} {
  set table [open macro_nets.txt a]
  foreach inst [get_cells * -filter "ref_name == $::env(POWER_MACRO_CELL)"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
      if {[$pin net] eq "NULL"} {
        continue
      }
      puts $table "pin [string map {\\ {}} [get_full_name $pin]] [string map {\\ {}} [get_full_name [$pin net]]] [lindex [get_property $pin activity] 0] [lindex [get_property $pin activity] 2]"
    }
  }
  close $table
  foreach inst [get_cells * -filter "ref_name == $::env(POWER_MACRO_CELL)"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
      if {[$pin net] ne "NULL"} {
        report_net -digits 6 [get_full_name [$pin net]] >> macro_nets.txt
      }
    }
  }
}

# Quiet every register's data pins and output, keeping their duty, so that
# what is left of its internal power is the clock pin's. The pins are set in
# groups of equal duty, since each setting restarts the activity propagation.
set registers [all_registers -cells]
set quiet [dict create]
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    dict lappend quiet [lindex [get_property $pin activity] 1] $pin
  }
}
dict for {duty group} $quiet {
  set_power_activity -pins $group -density 0 -duty $duty
}
set table [open register_clock.tsv w]
puts $table "instance\tinternal_w"
foreach inst $registers {
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[lindex [sta::instance_power $inst $scene] 0]"
}
close $table

if {$unannotated} {
  puts "power: FAIL $unannotated of $pins pins have no activity from the workload, see $out/unannotated.txt"
  exit 1
}
puts "power: done"
