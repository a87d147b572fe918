proc microns { value } {
  return [format %.4f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc signal_pins { master } {
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr count
    }
  }
  return $count
}

# DATABASE
if { $::env(CHECK_STEP) eq "database" } {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts "fact die [microns [$die dx]] [microns [$die dy]]"
  foreach bterm [$block getBTerms] {
    puts "fact bterm [$bterm getName] [$bterm getIoType]"
  }
  set physical 0
  foreach inst [$block getInsts] {
    if { [signal_pins [$inst getMaster]] == 0 } {
      incr physical
    }
  }
  puts "fact cells [llength [$block getInsts]] $physical"
  puts "fact end"
  exit
}

# ABSTRACTS
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach name $::env(CHECK_MASTERS) {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    puts "Error: no master $name in the LEF files read"
    exit 1
  }
  puts "fact master $name [microns [$master getWidth]] [microns [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    puts "fact pin $name [$mterm getName] [$mterm getIoType] [llength [$mterm getMPins]]"
  }
  set layers {}
  foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
  }
  puts "fact obstruction $name [dict keys $layers]"
}

foreach lib $::env(CHECK_LIBERTY) {
  set before [llength [get_lib_cells *]]
  read_liberty $lib
  puts "fact liberty $lib [expr {[llength [get_lib_cells *]] - $before}]"
}

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
puts "fact linked [llength [[ord::get_db_block] getInsts]]"
puts "fact end"
