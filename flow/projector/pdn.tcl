# Projector supply grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
# Rails and M5/M6 straps serve the top's own cells and are cut away over the lanes. The M7, M8 and
# M9 mesh spans the die, and M8 and M9 carry nothing else. The M9 straps are the block's supply
# pins. The chip is assumed to place each rail's bumps on a 40 um square pitch, VDD and VSS offset
# by 20 um, and the 5.4 um M9 pitch puts two or three straps of each rail under every 16 um pad.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Halve the M5 pitch, because rows of clock gates beside the slabs and in the east strip draw
# more than the thin M1 and M2 rails carry over 2.7 um
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0

# Keep M8 on the lanes' 5.4 um pin pitch, each pair within 1 um of a row of lane M6 pins, so that
# current climbs from a lane pin to M8 with almost no run along M7. M8 and M9 are at 2.0 um, the
# widest that the kit allows.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 6.9
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts 45 nm apart, as the rule deck asks. A pitch of 0.078 puts 28 cuts on each
# M6 to M7 crossing, where {0.34 0.08} gave 6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# Space the V8 cuts out, as above; the default array breaks the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each lane's M6 supply pins from its own M7 straps
# The pairs are placed from the lane's origin, so that one pair stands astride the lane's centre
# line in every copy. The drop solver loads each pin of the lane's abstract at its midpoint, and a
# pin carries 1.3 ohm/um, so that point needs a via of each rail within 0.3 um. These straps
# replace the top's M7 over the lanes and take about the same share of M7 tracks (11%).
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lane -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 9.4 -nets {VDD VSS}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Cross the slab macros' M4 supply pins with M5 straps, joined to the M6 straps above them
define_pdn_grid -name slabs -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slabs -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid slabs -layers {M4 M5}
add_pdn_connect -grid slabs -layers {M5 M6}
