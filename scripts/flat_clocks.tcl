source [file dirname [info script]]/flat_design.tcl
source [file dirname [info script]]/pending.tcl

# the specification's limits in ps
set latency_limit 646.0
set skew_limit 120.0

# a built tree leaves the clock port with a few root loads
set root_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
verdict flat-clocks/tree/$item_suffix [expr {$root_loads <= 8}] "the clock port drives $root_loads pins"

# every register and memory clock pin of both levels
set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
set earliest ""
set latest ""
set first_name ""
set last_name ""
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$latest eq "" || $late > $latest} {
    set latest $late
    set last_name [get_full_name $pin]
  }
  if {$earliest eq "" || $late < $earliest} {
    set earliest $late
    set first_name [get_full_name $pin]
  }
}
if {$latest eq ""} {
  verdict flat-clocks/latency/$item_suffix 0 "no register clock pin found"
  exit 1
}

# Skew is the spread of the late arrivals, so that the derates do not count into it.
set skew [expr {$latest - $earliest}]
verdict flat-clocks/latency/$item_suffix [expr {$latest <= $latency_limit}] \
  [format "%.1f ps at %s, limit %.0f ps, %d sinks" $latest $last_name $latency_limit [llength $sinks]]
verdict flat-clocks/skew/$item_suffix [expr {$skew <= $skew_limit}] \
  [format "%.1f ps, earliest %.1f ps at %s, limit %.0f ps" $skew $earliest $first_name $skew_limit]

# arrival at each slice clock pin, which the plan budgets apart from the slices' own trees
set arrivals {}
foreach instance $slices {
  lappend arrivals [format "%s %.1f" $instance [get_property [get_pins $instance/clk] arrival_max_rise]]
}
puts "NOTE  slice clock pins in ps: [join $arrivals {, }]"

# clock-path slew, where the constraints limit it
set written [file join $::env(REPORTS) constraints_$mode\_$corner.sdc]
file mkdir $::env(REPORTS)
write_sdc $written
set file [open $written]
set limit ""
regexp -line {^set_max_transition\s+-clock_path\s+([0-9.eE+-]+)} [read $file] -> limit
close $file
if {$limit eq ""} {
  puts [format "N/A   %-28s %s" flat-clocks/slew/$item_suffix "the constraints set no clock-path slew limit"]
} else {
  set worst 0.0
  set worst_name ""
  set over 0
  set count 0
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects $net] {
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_name [get_full_name $pin]
      }
    }
  }
  verdict flat-clocks/slew/$item_suffix [expr {$count > 0 && $over == 0}] \
    [format "%d of %d clock-tree pins over %.1f ps, worst %.1f ps at %s" $over $count $limit $worst $worst_name]
}
exit [expr {$failures ? 1 : 0}]
