# Clock tree preparation, SRAM clock gates

# Take the clock pin of each SRAM's gate off its net while the tree is built. The tree
# builder would otherwise give the gates a tree of their own, clocked well before the
# registers. The post-tree hook hangs each gate on the register tree at its macro.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock tree: [$inst getName] is not clocked through a clock gate"
  }
  set clock_pin [$gate findITerm CLK]
  dict set ::sram_clock_gates [$gate getName] [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
set ::sram_clock_nets {}
puts "clock tree: [dict size $::sram_clock_gates] SRAM clock gates taken off their nets"
