set_thread_count $threads

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# design, from the netlist or from the previous stage
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  foreach lef $lefs {
    read_lef $lef
  }
  read_verilog $input
  link_design $design
}

read_sdc $sdc
foreach file $flow_sdc {
  read_sdc $file
}
source flow/corner_rc.tcl
set_dont_use $dont_use

# the router's own settings
source tools/router.tcl
