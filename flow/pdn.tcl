# ------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to the M8 and M9 mesh
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps are 0.312 um wide so that each stack up to M8 holds four columns of cuts.
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3

# Mesh: M8 and M9 straps 2 um wide at 5 um for each rail, the widest that both allow.
# M8 leaves no room for M6 straps, and takes over their lateral spread.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 3.272
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}

# Three columns keep the M3 and M4 pads of the rail stacks as narrow as on a 0.12 um strap.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# V6 and V7 need 45 nm between cuts and V8 57 nm, more than the default arrays leave.
# Six rows keep the M6 pad of each stack under the 0.64 um that M6 allows across its
# direction, where a full array under a 2 um M8 strap would be as tall as the strap.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# Each SRAM draws its current through its M4 rails, so M5 straps run over it at twice
# the core density and meet every M8 strap with a stack of their own.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAMES) \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
