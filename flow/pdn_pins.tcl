# SUPPLY PINS
# The block's supply pins are its M9 straps. pdngen also makes pin shapes where the rails and the
# lower straps meet the die edge, so each supply pin is made again from its M9 shapes alone.
set top_layer [[ord::get_db_tech] findLayer M9]
foreach supply {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $supply] getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top_layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin $top_layer {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}
