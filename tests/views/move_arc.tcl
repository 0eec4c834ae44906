# Liberty model with one arc moved

if {[llength $argv] != 5} {
  puts "usage: tclsh tests/views/move_arc.tcl MODEL COPY PORT setup|hold|early|late PS"
  exit 2
}
lassign $argv source copy port kind move
if {$kind ni {setup hold early late}} {
  puts "move_arc: the arc must be setup, hold, early or late, not $kind"
  exit 2
}
if {![string is double -strict $move]} {
  puts "move_arc: $move is no time in ps"
  exit 2
}

# Say whether a timing group is the arc asked for
proc wanted {lines kind} {
  set type ""
  set early 0
  foreach line $lines {
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
    }
  }
  switch $kind {
    setup { return [string match setup_* $type] }
    hold { return [string match hold_* $type] }
    early { return [expr {$type in {rising_edge falling_edge} && $early}] }
    late { return [expr {$type in {rising_edge falling_edge} && !$early}] }
  }
}

# Add the move to every value of the group's delay and check tables, never to a transition table
proc moved {lines move} {
  set table ""
  set count 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{\s*$} $line -> group]} {
      set table $group
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      set table ""
    } elseif {$table in {rise_constraint fall_constraint cell_rise cell_fall}
              && [regexp {^\s*(values\s*\()?\s*"} $line]} {
      set text ""
      set rest $line
      while {[regexp -indices {"[^"]*"} $rest span]} {
        lassign $span first last
        set values {}
        foreach value [split [string range $rest [expr {$first + 1}] [expr {$last - 1}]] ,] {
          set value [format %.4f [expr {[string trim $value] + $move}]]
          lappend values [regsub {\.?0+$} $value ""]
          incr count
        }
        append text [string range $rest 0 $first] [join $values ,] "\""
        set rest [string range $rest [expr {$last + 1}] end]
      }
      set line $text$rest
    }
    lappend result $line
  }
  return [list $result $count]
}

# Copy the model, holding each timing group of the port until it closes
puts "move_arc: reading $source"
set input [open $source]
set output [open $copy w]
set pin ""
set depth 0
set held {}
set held_depth -1
set groups 0
set values 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
    set pin $name
  }
  if {$pin eq $port && $held_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set held_depth $depth
  }
  incr depth [regexp -all {\{} $line]
  incr depth -[regexp -all {\}} $line]
  if {$held_depth < 0} {
    puts $output $line
    continue
  }
  lappend held $line
  if {$depth > $held_depth} continue

  # Write the closed timing group, moved if it is the arc
  if {[wanted $held $kind]} {
    lassign [moved $held $move] held count
    incr groups
    incr values $count
  }
  puts $output [join $held "\n"]
  set held {}
  set held_depth -1
}
close $input
close $output

if {$groups != 1 || !$values} {
  file delete $copy
  puts "move_arc: FAIL, $source has $groups $kind arcs of $port with $values values, exactly one arc is needed"
  exit 1
}
puts "move_arc: $values values of the $kind arc of $port moved by $move ps"
puts "move_arc: wrote $copy"
