# Cell area in windows of a placed or routed database, for the records:
# logic cells, fill and decap cells, and macros whose centres fall in each
# window. It measures and checks nothing.
# AREA_ODB: the database. AREA_WINDOWS: a list of windows {x0 y0 x1 y1} in um.
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area_um2 { master dbu } {
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

proc is_fill { master } {
  set name [$master getName]
  return [expr { [$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILL* $name] }]
}

foreach window $::env(AREA_WINDOWS) {
  lassign $window x0 y0 x1 y1
  set fill 0.0
  set logic 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1 } {
      continue
    }
    set master [$inst getMaster]
    if { [$master isBlock] } {
      incr macros
    } elseif { [is_fill $master] } {
      set fill [expr { $fill + [cell_area_um2 $master $dbu] }]
    } else {
      set logic [expr { $logic + [cell_area_um2 $master $dbu] }]
      incr cells
    }
  }
  puts [format "window x %s-%s um, y %s-%s um: %.0f um2, logic %d cells %.1f um2, fill and decap %.1f um2, macros %d" \
    $x0 $x1 $y0 $y1 [expr { ($x1 - $x0) * ($y1 - $y0) }] $cells $logic $fill $macros]
}
