# gatesyn script at the slow corner
# gatesyn tools/synth.tcl TOP PLATFORM_DIR SOURCE_LIST SDC OUT_DIR [MACRO_LIB ..]
set macro_libs [lassign $argv top platform_dir source_list sdc_file out_dir]
file mkdir $out_dir
set_thread_count 8

# Libraries
# LVT comes first, so it sets the units and gives the flops and buffers. SLVT
# is there for the late paths only. The macros' views (SRAMs, hardened blocks)
# come last, since the SRAMs' are written in ns and pF.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef

# Cells kept out
# Only flops with a scan twin are allowed (DFFHQN to SDFH, DFFLQN to SDFL), so
# the layout can swap them in place. Scan flops come from the scan step, and
# clock gates only from the RTL, since no gating is inferred. The platform's
# xp and x1p cells stay barred as in layout.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT counts a third larger than its LVT twin, which keeps it on the paths
# that need it and well under the 28% cap.
set_layout_estimate -figures {leak_price 0.33}

# Registers
# Registers keep their RTL names and the value the RTL stores, so the
# equivalence check and the sign-off's register check pair them one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set sources {}
foreach line [split [read [open $source_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
if {[info exists ::env(RESET_INPUTS)]} {
  set_reset_inputs $::env(RESET_INPUTS)
} else {
  set_reset_inputs core_rst_n
}
read_rtl -top $top {*}$sources
link_design $top

# Instantiated clock gates stay as written, also where synthesis could prove
# one always open.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
