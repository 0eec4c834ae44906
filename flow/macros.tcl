# SRAM macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set keepout $::env(CIIP_KEEPOUT)

# Snap to the row and macro pin track grid. 2.16 um is a whole number of rows
# (0.27 um) and of M4 tracks (0.048 um), so every macro pin lands on a track.
set grid 2.16
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Find the macros by master and owner, in name order
proc macros_of {master owner} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $owner [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set window [macros_of fakeram_256x128 .]
set inter_template [macros_of fakeram7_64x256 {inter}]
set recon_template [macros_of fakeram7_64x256 {nbr|neighbor|recon}]
set neighbor [macros_of fakeram_256x64 {nbr|neighbor}]
set output [macros_of fakeram_256x64 {engine|blend|output|reorder}]
foreach {role count} {window 4 inter_template 1 recon_template 1 neighbor 2 output 2} {
  if {[llength [set $role]] != $count} {
    error "macros: found [llength [set $role]] $role macros, expected $count"
  }
}

# Read the macro sizes
foreach {kind master} {window fakeram_256x128 line fakeram_256x64 store fakeram7_64x256} {
  set lef [[ord::get_db] findMaster $master]
  set width($kind) [expr {double([$lef getWidth]) / $dbu}]
  set height($kind) [expr {double([$lef getHeight]) / $dbu}]
}

# Channels between facing macros hold their write and read registers. At 17.28 um they
# keep rows of 13 um between the 2 um row halos, each with taps of its own.
set channel 17.28
set back_to_back 1.08
set edge_gap 2.16

# Place one macro, fixed
proc place_fixed {inst x y orientation} {
  set x [snap_down $x 0.108]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# Inter window in the southwest: two facing pairs, mirrored then unmirrored, with the
# packing and read registers in the channel of each pair
set x [expr {$core_left + $edge_gap}]
set y $grid
foreach {left right} $window {
  place_fixed $left $x $y MY
  set x [expr {$x + $width(window) + $channel}]
  place_fixed $right $x $y R0
  set x [expr {$x + $width(window) + $back_to_back}]
}
set window_top [expr {$y + $height(window)}]

# Inter template store on the west above the window, pins toward the inter writer
set y [snap_up [expr {$window_top + 4 * $grid}] $grid]
place_fixed [lindex $inter_template 0] [expr {$core_left + $edge_gap}] $y MY

# Neighbor store pair facing each other in the north, then the reconstructed-template
# store with its pins toward the pair, leaving the northeast to the register block
set top [snap_down [expr {$core_top - $height(line)}] $grid]
set store_top [snap_down [expr {$core_top - $height(store)}] $grid]
set register_block 40.0
set recon_x [snap_down [expr {$die_width - $keepout - $register_block - $width(store)}] 0.108]
set x [expr {$recon_x - $channel - $width(line)}]
place_fixed [lindex $neighbor 0] [expr {$x - $channel - $width(line)}] $top MY
place_fixed [lindex $neighbor 1] $x $top R0
place_fixed [lindex $recon_template 0] $recon_x $store_top R0

# Output reorder pair facing each other in the east, below the keep-out
set y [snap_down [expr {$die_height - $keepout - 2 * $grid - $height(line)}] $grid]
set x [snap_down [expr {$core_right - $width(line)}] 0.108]
place_fixed [lindex $output 1] $x $y R0
place_fixed [lindex $output 0] [expr {$x - $channel - $width(line)}] $y MY
