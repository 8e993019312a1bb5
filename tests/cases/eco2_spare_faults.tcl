# An ECO 2 top with one spare fault planted (SPARE_FAULT), on which the spare-cell list must fail:
# used_tied puts an input of a spare in use back on its tie net, free_off moves an input of a free
# spare onto a net of the design.

read_db $::env(SPARES_DB)
set block [ord::get_db_block]

proc plant {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    puts "no $inst_name or net for the fault in $::env(SPARES_DB)"
    exit 2
  }
  set term [$inst findITerm $pin]
  $inst setDoNotTouch false
  [$term getNet] setDoNotTouch false
  $net setDoNotTouch false
  $term disconnect
  $term connect $net
}

switch $::env(SPARE_FAULT) {
  used_tied {
    plant spare_0_AND4x1_0 A [$block findNet spare_0_low]
  }
  free_off {
    plant spare_2_NAND2x1_0 A [$block findNet eco2_data_0]
  }
  default {
    puts "unknown fault $::env(SPARE_FAULT)"
    exit 2
  }
}
source [file join [file dirname [info script]] .. .. eco atu_top_eco2_spares.tcl]
