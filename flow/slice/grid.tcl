# ============================================================================
# grid.tcl : slice power grid up to M6
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells: rails on M1 and M2, straps on M5 and M6, pins on M6
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps at 2.7 um keep every row end beside a bank within 2.7 um of a strap.
# At 5.4 um, the clock buffers of the banks at such ends dropped 8.6 mV over
# their rails. The first pair stands 1 um in from the west edge: at 0.3 um
# its via stacks put M4 pads 0.04 um beyond the ends of the west-edge pins,
# inside the end-of-line keep-out of every top wire that lands on such a pin
# (472 markers in sign-off's router check, run top-r27).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Staging banks: M5 straps of their own over each bank
# ----------------------------------------------------------------------------
# A bank draws about 15 mA over its M4 supply pins. The core's M5 straps
# cross a bank once or twice, and their few vias carried all of it. Straps
# of 0.216 um at 1.08 um give each bank seven or eight of each net, with two
# cuts onto every M4 pin and four onto every M6 strap above. The grid has no
# halo, so that the core straps just beside a bank are kept for the cells
# there.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
