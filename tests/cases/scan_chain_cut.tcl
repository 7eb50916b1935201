read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# 200th flop from the end of chain 3
set net [[$block findBTerm "scan_out\[3\]"] getNet]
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

# SI onto the flop's own D
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm D] getNet]
puts "[$inst getName]/SI moved to [[[$inst findITerm D] getNet] getName]"

write_db $::env(CASE_DATABASE)
