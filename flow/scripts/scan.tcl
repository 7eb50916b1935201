source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# NETLIST
foreach lef $lefs {
  read_lef $lef
}
read_libraries
set netlist $::env(NETLIST)
read_verilog $netlist
link_design $level

# SCAN FLOP SWAP
# Each DFFHQNxN becomes the SDFHxN of the same drive. The scan input is tied
# off here and stitched by location after global placement.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_L]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

set left [llength [lsearch -all -regexp [lmap inst [[block] getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  error "$left flops without a scan twin remain"
}

save_stage 2_scan
