# Flow check of the routed design

set reports [lindex $argv 0]
set pending_file [lindex $argv 1]
set name ciip

proc fail {message} {
  puts "flow_check: $message"
  puts "FAIL flow_check"
  exit 1
}

# Read the open items, each NAME:CHECK or NAME:CHECK:ITEM
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    set key [lindex [string trim $line] 0]
    if {$key eq "" || [string index $key 0] eq "#"} {
      continue
    }
    lappend pending [split $key :]
  }
  close $file
}

# Find the open item that covers a check and item. The flow's slow and fast corners stand
# for the sign-off command's corners, so the corner part of a slack item is not compared.
proc covered {check item} {
  global pending name
  foreach row $pending {
    lassign $row row_name row_check row_item
    if {![string match $row_name $name] || $row_check ne $check} {
      continue
    }
    if {$row_item eq ""} {
      return 1
    }
    set wanted [split $item /]
    set given [split $row_item /]
    if {$check eq "slack"} {
      set wanted [lrange $wanted 0 1]
      set given [lrange $given 0 1]
    }
    if {[string match [join $given /] [join $wanted /]]} {
      return 1
    }
  }
  return 0
}

set failures 0
set open 0
proc judge {ok check item text} {
  global failures open
  if {$ok} {
    puts [format "PASS %-40s %s" $check:$item $text]
  } elseif {[covered $check $item]} {
    puts [format "OPEN %-40s %s (listed as pending)" $check:$item $text]
    incr open
  } else {
    puts [format "FAIL %-40s %s" $check:$item $text]
    incr failures
  }
}

# Judge each mode's figures
foreach mode {func shift} {
  set path [file join $reports checks_$mode.txt]
  if {![file exists $path]} {
    fail "$path is missing: the routed checks of mode $mode did not run"
  }
  set figures {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  foreach figure {unmatched_constraints unconstrained_endpoints illegal_macros unconnected_supply_pins
                  unrouted_design router_violations} {
    if {![dict exists $figures $figure] || ![string is integer -strict [dict get $figures $figure]]} {
      fail "$path has no count $figure"
    }
  }
  puts "flow_check: mode $mode"
  judge [expr {[dict get $figures unmatched_constraints] == 0}] sdc $mode \
    "[dict get $figures unmatched_constraints] names that match nothing"
  judge [expr {[dict get $figures unconstrained_endpoints] == 0}] constrained $mode \
    "[dict get $figures unconstrained_endpoints] unconstrained endpoints"
  foreach corner {slow fast} {
    foreach kind {setup hold} {
      set figure ${kind}_worst_${corner}_ps
      if {![dict exists $figures $figure]} {
        fail "$path has no figure $figure"
      }
      set tns [dict get $figures ${kind}_tns_${corner}_ps]
      judge [expr {[dict get $figures $figure] >= 0}] slack $kind/$mode/$corner \
        "worst slack [dict get $figures $figure] ps, TNS $tns ps"
    }
  }
}

# The layout checks are the same in both modes
judge [expr {[dict get $figures illegal_macros] == 0}] macros placement "[dict get $figures illegal_macros] illegal macros"
judge [expr {[dict get $figures unconnected_supply_pins] == 0}] grid supplies \
  "[dict get $figures unconnected_supply_pins] supply pins on no supply net"
judge [expr {[dict get $figures unrouted_design] == 0}] routing opens \
  "[expr {[dict get $figures unrouted_design] ? {nets left unrouted} : {every net routed}}]"
judge [expr {[dict get $figures router_violations] == 0}] routing violations \
  "[dict get $figures router_violations] router violations"

if {$failures} {
  puts "FAIL flow_check: $failures failures, $open open items"
  exit 1
}
puts "PASS flow_check: $open open items"
