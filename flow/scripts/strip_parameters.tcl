# The front end leaves the partitions' internal parameters on their black
# boxes, which the netlist readers refuse, so the top's netlist is copied
# without them. Usage: tclsh strip_parameters.tcl IN OUT PARTITION...
lassign $argv source target
set partitions [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

foreach partition $partitions {
  set stripped [regsub -all "\n  $partition #\\(\[^;\]*?\\) (\[a-z_0-9\]+) \\(" $text "\n  $partition \\1 (" text]
  set count [regexp -all "\n  $partition \[a-z_0-9\]+ \\(" $text]
  puts "$partition: $count instances, $stripped with parameters"
  if {$count == 0} {
    puts stderr "no instance of $partition found in $source"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
