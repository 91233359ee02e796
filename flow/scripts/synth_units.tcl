# PIGNUT-TDE cells by unit

# Read Yosys's hierarchy table and list each unit instance of the top with its cells and area,
# submodules included.
lassign $argv stat_file
set input [open $stat_file]
set inside 0
puts [format "%-28s %8s %12s" instance cells area_um2]
while {[gets $input line] >= 0} {
    if {[string match "=== design hierarchy ===" $line]} {
        set inside 1
        continue
    }
    if {!$inside} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+(\S+)(\s+)(\S+)$} $line -> cells area gap module]} {
        if {$module eq "pignut_tde"} {
            set top [list $cells $area]
        } elseif {$gap eq " " && [regexp {^\S+\$pignut_tde\.(u_[a-z]+)$} $module -> instance]} {
            puts [format "%-28s %8d %12.0f" $instance $cells $area]
        }
    } elseif {[info exists top] && [string trim $line] eq ""} {
        break
    }
}
close $input
puts [format "%-28s %8d %12.0f" "pignut_tde (macros included)" {*}$top]
