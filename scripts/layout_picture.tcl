# Picture of a placed or routed layout: openroad -exit scripts/layout_picture.tcl
# Reads LAYOUT_LEFS, LAYOUT_DEF and LAYOUT_PNG from the environment.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The display controls need the GUI, which can't save offscreen, so the supply wiring is
# dropped from this session's copy instead, or its wide straps would hide the cells.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}

save_image -resolution 0.2 $::env(LAYOUT_PNG)
