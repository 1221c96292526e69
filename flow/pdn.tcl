# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh as the block's supply

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M8 and M9 mesh is the block's supply, with its pins on M9. M6 and M8 both run horizontally, so
# M6 joins the mesh through via stacks where M9 crosses it. The stack's M8 landing needs 1 um to a
# 2 um strap, so M6 keeps the mesh's 10 um pitch and runs in the middle of the 4 um gap between M8
# pairs. With any other pitch most M6 straps fall beside an M8 strap and get no stack at all.
# M9 puts its straps 5 um from each bump of flow/power_sources.py, two under every pad.
# Each stack is two columns of cuts wide, 340 nm apart, so its M7 landing is 0.628 um, inside the
# deck's 640 nm limit for M7, and its V6 bars keep 52 nm of the 45 nm that the deck asks. Full-width
# stacks failed M7.W.2 and V6.S.1-2-3 at sign-off. One column left M8 landings 54 nm wide (M8.W.2).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.0 -offset 8.808
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.376
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' rails run on M4 across their width; M5 straps over them join the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
