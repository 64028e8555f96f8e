# Projector supply grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid: rails and M5/M6 straps for the top's own cells, cut away over the lanes, under
# an M7/M8/M9 mesh that spans the die. M8 and M9 carry nothing else. The M9 straps are the block's
# supply pins, and their 8.64 um pitch puts at least one pair under every 16 um bump pad. The chip
# is assumed to place each rail's bumps on a 40 um square pitch, VDD and VSS offset by 20 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 8.64 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts 45 nm apart, as the rule deck asks; pdngen's default array sets them closer
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# Space the V8 cuts out, as above; the default array breaks the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each lane's M6 supply pins from the M7 straps that cross it
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross the slab macros' M4 supply pins with M5 straps, joined to the M6 straps above them
define_pdn_grid -name slabs -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slabs -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid slabs -layers {M4 M5}
add_pdn_connect -grid slabs -layers {M5 M6}
