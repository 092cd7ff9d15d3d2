# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the M8 and M9 straps where the chip's mesh lands
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so their straps (and the block's pins) stand every 10.8 um, as M7's do:
# half the lateral path from a pin to the M7 straps of the 21.6 um pitch of the first routed layout.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the deck's cut spacing (V6 and V7 need 45 nm between cuts, V8 more), so the cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tone banks: the core M5 straps cross each bank's M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} \
  -cells {fakeram_256x128}
add_pdn_connect -grid sram -layers {M4 M5}

# Estimate and survivor banks: a narrow bank (the estimate bank is 6.08 um wide) is crossed by one core M5 strap
# a net, and its current then ran along the M6 straps to the nearest M7 strap. The static drop at an estimate bank
# was 2.87% on VDD and 2.63% on VSS in sign-off run full3 (limit 2%). These banks get their own straps on M5, M6
# and M7 over the macro, joined to the core M8 straps above; the core straps on those layers stop at the halo.
# On the full3 database with only this grid rebuilt, the same drop analysis gave 0.87% and 1.04%
# (runs/second_pass.rst, Static drop).
define_pdn_grid -name sram_dense -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} \
  -cells {fakeram_32x46 fakeram7_128x64}
add_pdn_stripe -grid sram_dense -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram_dense -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram_dense -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.3
add_pdn_connect -grid sram_dense -layers {M4 M5}
add_pdn_connect -grid sram_dense -layers {M5 M6}
add_pdn_connect -grid sram_dense -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid sram_dense -layers {M7 M8} -cut_pitch 0.08
