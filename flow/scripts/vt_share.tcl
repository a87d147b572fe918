# Fail when SLVT cells exceed SLVT_MAX_PCT of the standard cells.
read_db $::env(VT_ODB)

set counts [dict create L 0 R 0 SL 0 SRAM 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] } {
    continue
  }
  # Physical-only cells (taps, fill, decap) carry no logic
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  dict incr counts $flavour
  incr total
}

set slvt_pct [expr { 100.0 * [dict get $counts SL] / max($total, 1) }]
puts [format "Threshold mix of %d cells: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_pct]
if { $total == 0 } {
  utl::error FLW 930 "No standard cells found in $::env(VT_ODB)"
}
if { $slvt_pct > $::env(SLVT_MAX_PCT) } {
  utl::error FLW 931 [format "SLVT share %.1f%% is above %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
