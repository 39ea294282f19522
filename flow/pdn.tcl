# ============================================================================
# pdn.tcl : supply grid from M1 rails to the M8/M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that
# carries only power. Each net has an M9 strap every 8.64 um, so that both
# cross the 10 um monitor. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.72  -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.72  -pitch 8.64 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the
# technology, so these connections get a wider cut pitch. Each layer is
# joined to the next: a stack from M5 straight to M8 leaves M6 pads as tall
# as an M8 strap, over the M6 width limit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Fake RAM grid
# ----------------------------------------------------------------------------
# The RAMs' supply pins are M4 stripes across the macro. M5 straps over each
# macro reach them, and join the core's M6 straps above, which reach the
# mesh through M7.
#
# The grid's halo is 1 um, inside the 2 um placement halo, so that the core's
# M5 straps reach the first row beside a macro. With equal halos the grid
# builder fed such rows through M5 straps of 24 nm, whose vias break the V5
# enclosure rule.
define_pdn_grid -name rams -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# ----------------------------------------------------------------------------
# Monitor grid
# ----------------------------------------------------------------------------
# The monitor's supply pins are on M8, joined from the M9 straps above.
define_pdn_grid -name monitor -voltage_domains CORE -macro -cells margin_monitor
add_pdn_connect -grid monitor -layers {M8 M9} -cut_pitch {0.114 0.114}
