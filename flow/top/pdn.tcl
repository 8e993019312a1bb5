# Power grid: spine rails and straps, M7 straps over the die, M8 and M9 mesh

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rows
# The M6 straps carry the rails up to M7: without them the grid builder leaves the spine cut off.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0

# Straps over the die
# A VSS and VDD pair of M7 straps sits over the middle of every slice, where the drop analysis
# feeds a hardened block's current into each of its pins. The 5.824 um pitch is 91 M7 tracks and
# divides the column pitch by 30, so the pair lands within 0.35 um of each column's middle.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.824 -offset 0.464 -extend_to_boundary

# M8 and M9 carry the bump current across the die, M8 mostly sideways from the bump columns.
# The M8 pitch is the slices' pin pitch, so every slice pin has an M8 strap of its rail within 2 um
# and its current takes a short way down the M7 strap. On M9 the pitch is a seventh of the bump pitch,
# which puts a strap under every bump site of either rail (VDD at 27.5, VSS at 52.5 um, every 50 um).
add_pdn_stripe -grid top -layer M8 -width 1.66 -spacing 1.04 -pitch 5.4 -offset 1.215 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.571 -pitch 7.143 -offset 2.5 -extend_to_boundary

# Vias
# The cut pitches keep V6 cuts 45 nm apart and V8 arrays clear of the wire rules; the default arrays break both.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are M6 straps, joined from the M7 straps above.
define_pdn_grid -macro -cells atu_slice -name slice -voltage_domains CORE -halo {6 0 6 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
