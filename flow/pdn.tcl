# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, narrow straps on M5 and M6, and the block's mesh on M8
# and M9, where the chip's bumps feed it. The mesh reaches M5 through via
# stacks across M6 and M7, which stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 can't get wider. At 2.0 um the VSS straps cover the M6 straps below them,
# and pdngen then drops almost every VSS stack from M5.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
# M9 carries each bump's current away from its feed point, so it takes twice
# the straps of M8, and as wide as M9.S.8 allows: 1.7 um leaves the 1 um that
# long M9 edges need on both sides. The offset keeps every bump's 1.6 um
# square on its strap. Going from 1.6 to 1.7 um took the worst VDD drop from
# 3.07% to 2.49%.
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.95

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays put V6 cuts 34 nm apart where the deck wants 45 nm, and
# V8 arrays break the GDS check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros carry VDD and VSS as M4 rails across their whole width. M5 straps
# cross them and climb to the M8 mesh, which runs over the macros unchanged.
# The register files' tops stop 0.348 um short of the core's north edge, since
# their height is off the 2.16 um placement grid. A halo of 1.08 um on every
# side takes that sliver into the macro grid, where a row halo of 0.54 um left
# it as a VSS channel that pdngen cannot repair (PDN-0179).
# Each strap climbs to the M8 mesh through a via stack whose M6 pad cuts every
# horizontal track of its gcell, and over a macro M6 is the only horizontal
# layer left. A pitch of 10.8 um (two pairs a bank) halved the overflowing
# gcells at global route against 2.16 um. Straps of 0.12 um left 2.8 points
# of drop between a register file and the cells beside it, so they are 0.504.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.504 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7

# A register file draws about 6 mW on half the width of a bank. With one pair
# of straps the worst VDD drop (4.20%) had 12 mV on the M4 rails and 8 mV in
# one via stack to M8. Two pairs, with the wider M9, bring it to about 2.5%.
# Stacks of 14 cut rows gave 2.26%, but their M6 pads, 1.09 um tall, broke
# the deck's 0.64 um limit on M6's vertical width (M6.W.2).
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64} -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.504 -spacing 0.192 -pitch 4.32 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
