# Routed extraction of a stage script replaced by flow/common/extract_routed.tcl

# Sourced ahead of a stage that extracts with extract_parasitics and keeps the result with
# write_spef (the final report, the top's clock trim), so that the stage's parasitics agree with
# sign-off's. Everything else of the stage stays as it is.
source $::env(ROUTED_EXTRACTION_TCL)

if {[info commands ::stage_extract_parasitics] eq ""} {
  rename ::extract_parasitics ::stage_extract_parasitics
  rename ::write_spef ::stage_write_spef

  proc ::extract_parasitics {args} {
    set ::routed_spef [file join $::env(RESULTS_DIR) routed_extraction.spef]
    extract_routed_parasitics $::routed_spef
    read_spef $::routed_spef
  }

  # The SPEF asked for is the one just extracted.
  proc ::write_spef {args} {
    if {[info exists ::routed_spef]} {
      file copy -force $::routed_spef [lindex $args end]
    } else {
      ::stage_write_spef {*}$args
    }
  }
}
