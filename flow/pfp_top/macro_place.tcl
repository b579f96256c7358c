source $::env(TOP_FLOW)/geometry.tcl

# MACROS
# Every macro is placed where the geometry puts it and then locked, so that
# the macro placer that follows has nothing left to move.
foreach place [top_macro_places [top_geometry]] {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}
