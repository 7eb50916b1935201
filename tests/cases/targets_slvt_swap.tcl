# Two cells in five swapped to their SLVT twins, so that the SLVT share check
# fails
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set index 0
set swapped 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {$index % 5 < 2 && [regsub {_L$} [$master getName] _SL twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
  incr index
}
puts "Swapped $swapped of $index cells to SLVT"
