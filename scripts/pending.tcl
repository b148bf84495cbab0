# the first row of the pending list whose key covers an item of the project's own checks
proc pending_row {item} {
  set file [open signoff/pending]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    set key [lindex [split [string trim $row]] 0]
    if {$key ne "" && ![string match *:* $key] && ([string match $key $item] || [string match $key/* $item])} {
      return $row
    }
  }
  return ""
}

# an item's verdict: a miss that the pending list covers stays open
set failures 0
proc verdict {item pass detail} {
  if {$pass} {
    puts [format "PASS  %-28s %s" $item $detail]
  } elseif {[pending_row $item] ne ""} {
    puts [format "OPEN  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr ::failures
  }
}
