# A settings slip that stands one key macro over another, so that the macro check fails
set key_rams {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend key_rams $inst
  }
}
lassign $key_rams first second
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + [um 5.4]}] $y
$second setPlacementStatus FIRM
puts "Moved [$second getName] over [$first getName]"
