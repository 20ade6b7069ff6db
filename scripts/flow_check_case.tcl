source flow/common.tcl

set case $::env(CASE_DIR)
if {[file exists $case/design.def]} {
  read_def $case/design.def
} else {
  read_verilog $case/design.v
  link_design $::env(CASE_TOP)
}

if {[file exists $case/setup.tcl]} {
  source $case/setup.tcl
}

switch $::env(CASE_CHECK) {
  sdc {
    read_constraints $case/$::env(CASE_SDC)
  }
  endpoints {
    read_constraints $case/$::env(CASE_SDC)
    check_endpoints
  }
  macros {
    check_macros
  }
  supply {
    check_supply_pins
    check_supply_nets
  }
}
puts "case passed"
