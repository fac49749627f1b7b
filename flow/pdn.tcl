# Power grid: M1 rails, M5/M6 mesh, M7 to M9 for the block pins, M5 over each macro

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, pinned out on its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
# The M1 rails are 18 nm wide, about 70 ohm a micron. A row that starts beside a macro is fed
# only from the first M5 strap past its end, and at a 5.4 um pitch a clock buffer 4 um along
# such a rail dropped 11 mV on the rail alone. At 2.7 um no cell sits more than 2.7 um from a
# strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules of the kit's deck, so the cuts
# between M6/M7 and M8/M9 get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each macro takes about 11 mW at 1.2 GHz (its clock pins on every edge plus the 4 mW
# allowance), and the worst drop of both rails sat on the macros' M4 rails. Over each macro the
# M5 straps stand at 1.35 um, twice the density of the cell grid and of release 1.1's macro
# grid, which also doubles the vias down to M4, and two M7 pairs carry the current up to M8
# beside the cell grid's own.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid macro -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macro -layers {M7 M8}

pdngen
