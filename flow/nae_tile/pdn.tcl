source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl

read_db $build/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# rails and M5 straps fill the spine, channels and ring; M6 pairs in the spine every 10.8 um carry them up to M7,
# which is sparse there because M6 holds most of the west-east wires
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0

# M9 pairs under every bump column: bumps are 50 um apart from (25, 25) and each 16 um pad covers both straps
# the offset counts from the core edge to the first strap's center line, which puts VSS 4.8 um west of
# the bump center and VDD 4.8 um east of it
add_pdn_stripe -grid top -layer M9 -width 3.2 -spacing 6.4 -pitch 50.0 -offset 19.66

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows, so their pitch is given
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# every slice supplies through its M6 straps, which the M7 straps cross at the same places in all eight
define_pdn_grid -name slices -macro -cells nae_slice -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/3_pdn.odb
