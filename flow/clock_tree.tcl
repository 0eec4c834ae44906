# Clock tree preparation

# Take the SRAM clock pins off their nets while the tree is built. The tree builder would
# otherwise give the macros a tree of their own, clocked well before their registers. The
# post-tree hook hangs each one on the register tree again.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
puts "clock tree: [dict size $::sram_clock_nets] SRAM clock pins taken off their nets"
