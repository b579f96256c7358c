# LAYOUT
read_db $::env(PICTURE_DATABASE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $micron}]
set bottom [expr {double([$die yMin]) / $micron}]
set right [expr {double([$die xMax]) / $micron}]
set top [expr {double([$die yMax]) / $micron}]

# DISPLAY
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true

# The rails on M1 and M2 are hidden, because at one row every 0.27 um they
# cover the cells. The straps from M5 up stay visible.
foreach layer {V0 M1 V1 M2 V2} {
  gui::set_display_controls "Layers/$layer" visible false
}

# At the top the M7 to M9 grid covers the macros, so it can be hidden too.
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach layer $::env(PICTURE_HIDE) {
    gui::set_display_controls "Layers/$layer" visible false
  }
}

# IMAGE
# The area is given, because an offscreen window has no size to fit the
# layout into. The margin leaves room for the pin markers outside the die.
set long_side [expr {max($right - $left, $top - $bottom)}]
set margin [expr {0.02 * $long_side}]
set area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
set resolution [expr {($long_side + 2 * $margin) / $::env(PICTURE_PIXELS)}]

# save_image only warns when it cannot write, so the file is checked.
set image $::env(PICTURE_IMAGE)
file delete $image
save_image -area $area -resolution $resolution $image

if {![file exists $image]} {
  error "No image was written to $image."
}
