read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# 200th flop from the end of chain 5
set net [[$block findBTerm "scan_out\[5\]"] getNet]
set flops 0
while {$flops < 200} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

# SE tied low, SI and QN kept
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L] connect $low
set scan_enable [$inst findITerm SE]
$scan_enable disconnect
$scan_enable connect $low
puts "[$inst getName]/SE tied low"

write_db $::env(CASE_DATABASE)
