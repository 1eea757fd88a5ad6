# ============================================================================
# grid.tcl : power grid of tsu_top, M1 to M7
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps over the top's own rows, and M7 straps
# across the whole die, which also cross the slices. The supply pins are the
# M7 straps. The M5 straps stand 2.7 um apart, as in the slice: at 5.4 um a
# row of drivers between two of them dropped up to 19 mV over its M1 and M2
# rails (the fabric outputs' drivers of run eco-r2, 2.71%); at 2.7 um the same
# layout read 2.06% by sign-off's solver, set by the line-buffer banks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts stand 0.078 apart, because pdngen's default array breaks the
# 0.045 um cut spacing of the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Each slice carries its own grid to M6, with its supply pins on M6. The top's
# M7 straps drop onto those pins.
define_pdn_grid -name slices -macro -cells tsu_slice -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Line buffer banks and queue RAMs have their supply pins on M4. Extra M5
# straps over each one feed them from the M6 straps. At 0.12 um every 2.16 um
# the banks of the north band set the top's drop (2.06%, run top-r27, and
# again once the core straps were closer); straps of 0.216 um every 1.08 um,
# as over the slice's staging banks, took the same layout to 1.72%, set by
# the slices' supply pins.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {1 1 1 1} -grid_over_pg_pins
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
