# Power grid of the 3.1 top: spine rails and straps, M7 over the die, M8 and M9 mesh

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rows
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0

# Straps over the die
# The die script puts the slice columns a whole number of strap pitches apart, and the offset here
# puts a VDD and VSS pair on the middle of every slice, where the drop analysis feeds a hardened
# block's current into its pins. The grid builder centres the first strap of a pair on the offset,
# so the pair's middle lies half a width and half a spacing east of it.
# The straps are 0.416 um wide, not 3.0's 0.544 um: the south pins keep 3.0's places, and wider
# centred straps would come within 0.02 um of 11 of them, under the 0.072 um that M7 needs beside a
# wide wire.
set strap_width 0.416
set strap_spacing 0.096
set strap_pitch 5.824
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {[[[ord::get_db] findMaster atu_slice] getWidth] / double($dbu)}]
set pair_middle [expr {($strap_width + $strap_spacing) / 2.0}]
set strap_offset [expr {fmod($slice_width / 2.0 - $pair_middle, $strap_pitch)}]
set strap_offset [expr {round($strap_offset * 250) / 250.0}]
puts "M7 strap pairs every $strap_pitch um from [format %.3f $strap_offset] um"
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary

# M8 and M9 carry the bump current across the die
# M8 has the slices' pin pitch. On M9 the pitch is a seventh of the bump pitch, which puts a strap
# under every bump site of either rail (VDD at 27.5, VSS at 52.5 um, every 50 um).
add_pdn_stripe -grid top -layer M8 -width 1.66 -spacing 1.04 -pitch 5.4 -offset 1.215 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.571 -pitch 7.143 -offset 2.5 -extend_to_boundary

# Vias
# Cut pitches keep V6 cuts 45 nm apart and V8 arrays clear of the wire rules.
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
