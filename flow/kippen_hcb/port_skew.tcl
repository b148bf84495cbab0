# clock arrival at the port registers
# The sign-off clock check holds every register on a port path to within 5% of the period
# (33.9 ps) of the mean clock arrival of all registers, at every corner, with each arrival taken
# midway between early and late. The tree builder balances the gated branches against the rest
# only coarsely and knows nothing of ports: on top-31 the 17 write-back tuser and tlast registers
# sat behind two clock gates, each of which drove one BUFx12f for 8 or 9 registers, and came
# 38.9 ps late at the slow corner. These procedures measure the port registers on the routed
# layout as the sign-off check does, with the arrival procedure of the port-budget file that
# the constraints source, and pull late ones in.

# clock pins of the registers on paths from an input or to an output, in the current mode
proc port_register_pins {} {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
  }
  set found {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {![get_property $pin is_port]} {
      set cell [get_full_name [$pin instance]]
      if {[dict exists $clock_pins $cell]} {
        dict set found [dict get $clock_pins $cell] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
      set cell [get_full_name [$pin instance]]
      if {[dict exists $clock_pins $cell]} {
        dict set found [dict get $clock_pins $cell] 1
      }
    }
  }
  dict keys $found
}

# {scene {limit ps pins {pin offset}}}: the bound of each scene (5% of its mode's period) and each
# port register's arrival less the mean of all registers, in ps, for every scene of every mode
proc port_offsets {} {
  set offsets {}
  foreach mode $::modes {
    set_mode $mode
    set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
    set ports [port_register_pins]
    dict for {scene pins} [::clock_arrival::sinks clk] {
      if {![string match ${mode}_* $scene]} {
        continue
      }
      set named {}
      dict for {pin time} $pins {
        dict set named [get_full_name $pin] $time
      }
      set mean [::clock_arrival::mean $named]
      set found {}
      foreach pin $ports {
        if {[dict exists $named $pin]} {
          dict set found $pin [expr {[dict get $named $pin] - $mean}]
        }
      }
      dict set offsets $scene [dict create limit $limit pins $found]
    }
  }
  set_mode [lindex $::modes 0]
  return $offsets
}

# worst offsets of each scene, and the pins beyond the aim (the limit less margin), to a report
proc report_port_offsets {offsets margin file} {
  set out [open $file w]
  dict for {scene figures} $offsets {
    set pins [dict get $figures pins]
    set limit [dict get $figures limit]
    set values [dict values $pins]
    puts $out [format "%-10s %5d port registers, offsets %6.1f to %6.1f ps, limit %.1f ps" $scene \
      [dict size $pins] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $limit]
    dict for {pin offset} $pins {
      if {abs($offset) > $limit - $margin} {
        puts $out [format "  %6.1f %s" $offset $pin]
      }
    }
  }
  close $out
  puts [exec cat $file]
}

# late port registers pulled in, once, where their clock net allows
# A buffer that a clock gate drives alone, and that drives only registers, is taken out, so that
# the gate drives the registers itself. Any other buffer that drives late port registers is made
# one size larger. Early port registers are only reported.
proc pull_in_late_ports {offsets margin} {
  set block [ord::get_db_block]
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set drivers {}
  dict for {scene figures} $offsets {
    set aim [expr {[dict get $figures limit] - $margin}]
    dict for {pin offset} [dict get $figures pins] {
      if {$offset > $aim} {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        set driver [[$net getFirstOutput] getInst]
        dict set drivers [$driver getName] 1
      }
    }
  }
  set bypass {}
  set upsize {}
  foreach name [dict keys $drivers] {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] || [$driver isDoNotTouch]} {
      puts "port skew: late port registers behind $name ($master), left as they are"
      continue
    }
    set in_net [[$driver findITerm A] getNet]
    set source [$in_net getFirstOutput]
    set gated [expr {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]
                     && [llength [$in_net getITerms]] == 2}]
    set to_registers 1
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm getInst] ne $driver && (![dict exists $register_pins $load]
                                          || [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
        set to_registers 0
      }
    }
    if {$gated && $to_registers} {
      lappend bypass $name
    } else {
      lappend upsize $name
    }
  }
  if {[llength $bypass] > 0} {
    puts "port skew: taking out [llength $bypass] buffers behind clock gates: [join $bypass {, }]"
    # remove_buffers with no instance takes out every buffer, so the names must all be found
    set cells [get_cells $bypass]
    if {[llength $cells] != [llength $bypass]} {
      error "port skew: found [llength $cells] of the buffers [join $bypass {, }]"
    }
    remove_buffers $cells
  }
  set steps {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  foreach name $upsize {
    set master [[[$block findInst $name] getMaster] getName]
    regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavour
    set next [lindex $steps [expr {[lsearch -exact $steps $base] + 1}]]
    if {[lsearch -exact $steps $base] < 0 || $next eq ""} {
      puts "port skew: $name ($master) drives late port registers and has no larger size"
      continue
    }
    replace_cell $name ${next}_ASAP7_75t_$flavour
    puts "port skew: $name from $master to ${next}_ASAP7_75t_$flavour"
  }
  expr {[llength $bypass] + [llength $upsize]}
}
