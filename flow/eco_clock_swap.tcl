# Clock tree to SLVT

# Give every buffer and inverter that drives a clock net its SLVT twin before the repair on
# extracted wires. A twin has the same footprint and pins, so no wire changes. The tree's
# insertion delay at the slow corner then falls, and with it the latency that the port
# budgets carry, and the leaf skew shrinks with each stage's delay. The clock gates keep
# their flavor, as the flops do. The step stops when it finds no clock driver to swap, since
# a tree without one means that the clock nets were not marked as such.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $name]} {
      continue
    }
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "eco: no SLVT twin $twin for the clock driver [$inst getName]"
    }
    $inst swapMaster $master
    incr swapped
  }
}
if {$swapped == 0} {
  error "eco: no clock buffer or inverter found to swap"
}
puts "eco: $swapped clock buffers and inverters to SLVT"
report_worst_slack -max
report_worst_slack -min
