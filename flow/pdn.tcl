# Power grid: rails, straps up to M9, macro connections

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rows. M5 and M6 run over the whole core, macros
# included. M6 and M8 are both horizontal, so M7 straps join them, and M8
# and M9 carry the supply to the block's pins on M9. No signal uses M8 or
# M9, so they are dense. M7 straps stand 10.8 um apart: at 32.4 um the M6
# straps between them set most of the drop in the middle of the core. The
# upper straps are centred in the core.
# The M9 straps are the supply pins, and the tile mirrors the block. VDD and
# VSS stand half a pitch (5.4 um) apart, so a mirror about y maps each net
# onto its own strap positions, and the offset puts every strap centre at
# 0.108 um past a multiple of 0.216 um, which keeps them on one tile grid in
# R0 and MY at the placement grid that keeps the signal pins on track
# (Jocote-NCE integration notes, Power).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.212
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's deck wants V6 cuts 45 nm apart, and pdngen's own M6 to M7 arrays
# stand 34 nm apart. Its M8 to M9 arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Each macro's supply pins are M4 stripes across its width. The core grid's
# M5 straps cross a tag table macro only once or twice, and that macro
# draws 1.5 mW on 281 um2, so macros get M5 straps of their own every
# 1.62 um, each with vias down to every M4 stripe and up to M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn
