# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the supply from the parent's grid on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2 along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps up to M9. With M5 at 5.4 um, M7 at 10.8 um and M8 and M9 at 21.6 um
# and 1.6 um wide, run flow-8 dropped 4.54% on VDD at the east field's
# register files. M8 and M9 carry power alone, so they take the deck's
# widest strap (2 um) at 10.8 um, and the M9 centres stay where the
# parent's grid lands.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 2.0

# Space the V6 and V8 cuts wider than the default arrays, which break the
# deck's via spacing on M6 to M7 and the GDS wires on M8 to M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 supply bars from M5 straps at 1.08 um, because the
# core's M5 alone crossed a register file's 8.4 um width once or twice
set halo $::env(ITP_MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo [list $halo $halo $halo $halo] -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
