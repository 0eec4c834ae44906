# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with its M8 and M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Add rails on M1 and M2 along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add M5 and M6 straps, which also pass over the SRAMs
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# Add M8 straps over every third M6 strap, and M9 across them
# The M6 straps alternate between the nets every 2.7 um, so an M8 strap every 8.1 um
# lies over an M6 strap of its own net. The stacked vias between them are split into
# single cuts 1.08 um apart, so M7 holds only small landing pads and stays free for the
# routes over the array. Cuts 5.4 um apart left 3.2% of static drop on VDD.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.5 -pitch 16.2 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Connect the layers
# The via arrays up to M8 and between M8 and M9 are spread to the cut pitches that the
# design rules need (V6 spacing, and the M8 to M9 vias in the GDS). The wide V6 via of the
# power rules leaves an M7 pad 32 nm tall, under the 44 nm that M7 needs across its
# length, so the plain V6 via, whose pad is 54 nm tall, is used instead.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.078 0.078} -split_cuts {M7 1.08} \
  -dont_use_vias {M7_M6widePWR1p152}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs' M4 supply stripes to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
