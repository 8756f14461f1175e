# Writes one line per placed instance for flow/picture.py: box in um, master, name.
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f %s %s" \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] \
    [[$inst getMaster] getName] [$inst getName]]
}
close $out
