source $::env(TOP_FLOW)/geometry.tcl

set geometry [top_geometry]
set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]

lassign [dict get $geometry die] x0 y0 x1 y1
lassign [dict get $geometry spine] spine_west spine_east
puts [format "Top die %.3f x %.3f um, spine %.3f um" $x1 $y1 [expr {$spine_east - $spine_west}]]
