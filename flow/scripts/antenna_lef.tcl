# Antenna gate area for macro inputs

# Give every input pin of the macro LEF a gate area, so that antenna repair protects the nets into it.
lassign $argv source target
set input [open $source]
set output [open $target w]
set direction ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        puts $output $line
        if {$direction eq "INPUT"} {
            puts $output "      ANTENNAGATEAREA 0.06 ;"
        }
        continue
    }
    puts $output $line
}
close $input
close $output
