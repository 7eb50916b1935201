# One tap cell's VDD pin left off the supply net, so that the supply check fails
foreach inst [[block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "Disconnected [$inst getName]/VDD"
    break
  }
}
