# Power grid
source flow/common.tcl
load_stage

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps over the macros too, M8 and M9 mesh with M9 pins.
# M6 and M8 both run east to west, so sparse M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
# Centre an M8 strap of each net on every bump row of the parent chip (VDD at y 20, 72 and 124 um,
# VSS at y 46, 98 and 150 um). A bump that has to reach M8 along a narrow M9 strap costs millivolts.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.4 -offset 3.32 -nets VSS
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.4 -offset 8.52 -nets VDD
# Keep an M9 strap under every bump column (VDD at x 9.68 um, VSS at x 28.08 um, every 43.2 um).
add_pdn_stripe -grid core -layer M9 -width 1.0 -pitch 5.4 -offset 5.4 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 1.0 -pitch 5.4 -offset 3.2 -nets VDD
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts for the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts, which the GDS check flags at the default pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: the SRAMs' M4 supply pins meet the M5 straps, and dense M7 straps join M6 to M8
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# Check the grid is one piece on each net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
