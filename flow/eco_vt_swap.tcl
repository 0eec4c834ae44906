# Flavor swap on failing paths

# Give the cells of each path that still misses setup at a corner their SLVT twins, the
# worst paths first, and time again after each round. A twin has the same footprint and
# pins, so no wire changes. Rounds stop when setup is met with the margin, when a round
# swaps nothing, or after the given number of rounds.
set db [ord::get_db]
set margin [expr {$::env(CIIP_ECO_SWAP_MARGIN) * 1e-12}]
set swapped 0
for {set round 1} {$round <= $::env(CIIP_ECO_SWAP_ROUNDS)} {incr round} {
  set worst [sta::worst_slack_cmd max]
  puts "eco: swap round $round, worst setup slack [format %.1f [expr {$worst * 1e12}]] ps"
  if {$worst >= $margin} {
    break
  }
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max [sta::time_sta_ui $margin] -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      # An output port at the path's end has no cell
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master ne "NULL" && ![string match SDFH* $name] && ![string match ICG* $name]} {
        # The output port buffers are do-not-touch so that no repair moves them; the twin
        # keeps their place and footprint
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $kept
        incr count
      }
    }
  }
  puts "eco: $count cells to SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped cells to SLVT in all"
