# Routed parasitics as sign-off extracts them

# The router's own extraction gives the same routes, from the same rules file, about 8% more
# capacitance than OpenRCX, which moved slack at sign-off's ends of 3.0 by up to 51 ps. A stage
# that sources this file gets extract_routed_parasitics, which writes the stage's layout as DEF and
# has openroad extract it into the given SPEF with the platform's rules and the via resistances
# that the database holds. The stage then reads the SPEF for each corner. openroad runs this same
# file as its script.

if {[info exists ::env(EXTRACT_ROUTED_DEF)]} {
  foreach lef $::env(EXTRACT_ROUTED_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_ROUTED_DEF)
  foreach {layer ohms} $::env(EXTRACT_ROUTED_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_ROUTED_RULES)
  write_spef $::env(EXTRACT_ROUTED_SPEF)
} else {
  set ::extract_routed_script [file normalize [info script]]

  proc extract_routed_parasitics {spef} {
    # Via resistances
    # OpenRCX takes them from the technology, which a DEF does not carry. The stage's database holds
    # those of the platform's setRC.tcl, which are sign-off's too.
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "CUT"} {
        continue
      }
      if {[regexp {^V[1-8]$} [$layer getName]] && [$layer getResistance] <= 0} {
        error "extract_routed_parasitics: via layer [$layer getName] has no resistance; source the platform's setRC.tcl first"
      }
      lappend cuts [$layer getName] [$layer getResistance]
    }

    set stem [file rootname $spef]
    write_def $stem.extract.def
    set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
      lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    set ::env(EXTRACT_ROUTED_DEF) $stem.extract.def
    set ::env(EXTRACT_ROUTED_LEFS) $lefs
    set ::env(EXTRACT_ROUTED_CUTS) $cuts
    set ::env(EXTRACT_ROUTED_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::env(EXTRACT_ROUTED_SPEF) $spef
    file delete -force $spef
    set failed [catch {exec openroad -no_init -no_splash -threads $threads -exit $::extract_routed_script \
      > $stem.extract.log 2>@1} message]
    foreach name {DEF LEFS CUTS RULES SPEF} {
      unset ::env(EXTRACT_ROUTED_$name)
    }
    if {$failed || ![file exists $spef]} {
      error "extract_routed_parasitics: openroad did not write $spef (see $stem.extract.log): $message"
    }
    file delete $stem.extract.def
  }
}
