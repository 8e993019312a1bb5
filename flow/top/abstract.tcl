# Abstract of atu_top for chip integration: LEF and one corner's timing model

set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_DIR)

# One corner per session, because with several loaded every view gets the
# slow corner's clock to output. The SDC read here has no set_driving_cell,
# which the timing model would otherwise add to every arc.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Parasitics before the constraints
# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, so the extracted wires must be there.
read_spef $::env(ABSTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name atu_top_$corner $views/atu_top_$corner.lib

if {$::env(ABSTRACT_LEF) eq "1"} {
  # Supply pins
  # The grid makes its M9 straps, which run under the bumps, the supply
  # pins. The pins also hold the stubs where lower straps and rails meet the
  # die's edge, which would invite the chip to join the supplies there, so
  # we keep the whole M9 straps alone. The database is not written back.
  set tech_m9 [[ord::get_db_tech] findLayer M9]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $tech_m9} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      set inside 0
      foreach other $shapes {
        lassign $other u1 v1 u2 v2
        if {$other ne $shape && $u1 <= $x1 && $v1 <= $y1 && $x2 <= $u2 && $y2 <= $v2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        odb::dbBox_create $bpin $tech_m9 $x1 $y1 $x2 $y2
      }
    }
    $bpin setPlacementStatus FIRM
  }

  write_abstract_lef -bloat_occupied_layers $views/atu_top.lef
}
