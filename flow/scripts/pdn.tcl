# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a mesh on M5 and M6, M7 straps between the mesh and
# M8, and dense M8 and M9 straps that spread the bump current. The block pins
# are the M9 straps, and the bumps land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 runs at half the platform's pitch, so that a rail meets a via stack
# every 2.7 um. The thin rails take most of the drop at flop clusters.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 takes the M6 pitch, because the four-cut arrays between M6 and M7 are
# the narrowest part of the path down from M8.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.544 -pitch 5.4 -offset 2.0
# M8 and M9 carry no signals. Straps as wide as 1.6 um need 1.0 um of
# spacing in the deck.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 break the V6 spacing rule, and
# those between M8 and M9 break the layout's wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across each macro. The core M5 mesh
# passes over them and drops vias at every crossing.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
