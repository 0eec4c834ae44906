# SLVT share of the standard cells

set limit_pct 28.0

proc fail {message} {
  puts "slvt_share: $message"
  puts "FAIL slvt_share_pct: no figure"
  exit 1
}

if {[llength $argv] != 1} {
  fail "usage: tclsh scripts/slvt_share.tcl NETLIST.v|LAYOUT.def"
}
set path [lindex $argv 0]
if {![file readable $path]} {
  fail "cannot read $path"
}

# Take each instance's master from the DEF components or the netlist's instance lines
set masters {}
set channel [open $path]
if {[string match *.def $path]} {
  puts "slvt_share: reading the components of $path"
  set section none
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> declared]} {
      set section components
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section done
      break
    }
    if {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr masters $master
    }
  }
  close $channel
  if {$section ne "done"} {
    fail "$path has no complete COMPONENTS section"
  }
  set found [tcl::mathop::+ 0 {*}[dict values $masters]]
  if {$found != $declared} {
    fail "$path declares $declared components but lists $found"
  }
} else {
  puts "slvt_share: reading the instances of $path"
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $line -> master]} {
      dict incr masters $master
    }
  }
  close $channel
}

# Count the standard cells by threshold flavor. Tap, filler and decap cells have no
# function, so they are left out of the share.
set cells 0
set physical 0
set slvt 0
dict for {master count} $masters {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical $count
    continue
  }
  incr cells $count
  if {$flavor eq "SL"} {
    incr slvt $count
  }
}
puts "slvt_share: $cells standard cells, $slvt of them SLVT, $physical physical-only cells left out"
if {$cells == 0} {
  fail "no standard cells found in $path"
}

# Report the figure against the limit
set share [expr {100.0 * $slvt / $cells}]
set figure [format %.2f $share]
puts "FIGURE slvt_share_pct $figure"
if {$share <= $limit_pct} {
  puts "PASS slvt_share_pct $figure (limit $limit_pct)"
  exit 0
}
puts "FAIL slvt_share_pct $figure (limit $limit_pct)"
exit 1
