# Yosys: turn register enables into ICG cells, then tie each ICG's test
# enable to the scan enable port, so that shift clocks every register.
set gate_cell [lindex $::env(CLOCK_GATE_CELL) 0]
set gate_pins [lindex $::env(CLOCK_GATE_CELL) 1]
set test_enable_pin [lindex $::env(CLOCK_GATE_CELL) 2]

# Registers that drive the nets named in CLOCK_GATE_EXCLUDE keep their enable
# as a multiplexer. A gated group far from the tree's root sets the delay of
# the whole register tree, since the builder balances every gate's subtree to
# the latest (see the records of the fill pair registers).
if { [env_var_exists_and_non_empty CLOCK_GATE_EXCLUDE] } {
  set nets {}
  foreach pattern $::env(CLOCK_GATE_EXCLUDE) {
    lappend nets w:$pattern
  }
  set unions [lrepeat [expr {[llength $nets] - 1}] %u]
  select -set ungated {*}$nets {*}$unions %ci1 t:\$_DFFE_* t:\$_SDFFE_* t:\$dffe t:\$sdffe %u %u %u %i
  set ungated [llength [lsearch -all -inline -not [split [tee -q -s result.string select -list @ungated] "\n"] ""]]
  if { $ungated == 0 } {
    error "CLOCK_GATE_EXCLUDE ($::env(CLOCK_GATE_EXCLUDE)) names no enabled register"
  }
  puts "Clock gates: $ungated enabled registers left ungated ($::env(CLOCK_GATE_EXCLUDE))"
  dffunmap -ce-only @ungated
}

clockgate -pos $gate_cell $gate_pins -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# TEST ENABLE
yosys cd $::env(DESIGN_NAME)
set gate_count 0
foreach gate [split [tee -q -s result.string select -list t:$gate_cell] "\n"] {
  set name [lindex [split [string trim $gate] "/"] end]
  if { $name eq "" } {
    continue
  }
  connect -port $name $test_enable_pin $::env(SCAN_ENABLE_PORT)
  incr gate_count
}
yosys cd ..
puts "Clock gates: $gate_count $gate_cell, $test_enable_pin on $::env(SCAN_ENABLE_PORT)"
