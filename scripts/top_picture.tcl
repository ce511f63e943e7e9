# Picture of a top with its supply wiring: openroad -exit scripts/top_picture.tcl
# Reads LAYOUT_LEFS, LAYOUT_DEF and LAYOUT_PNG from the environment.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.25 $::env(LAYOUT_PNG)
