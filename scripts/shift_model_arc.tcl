# PIGNUT-TDE model arc shift

# usage: tclsh scripts/shift_model_arc.tcl MODEL COPY PIN TIMING_TYPE SHIFT
# Copies a Liberty model and adds SHIFT ns to every value of one arc, the timing group of pin PIN with
# that timing type (such as desc_valid setup_rising), so that scripts/check_models.sh can be seen to fail.
if {[llength $argv] != 5} {
    puts "usage: tclsh scripts/shift_model_arc.tcl MODEL COPY PIN TIMING_TYPE SHIFT"
    exit 2
}
lassign $argv model copy pin_name timing_type shift
if {![string is double -strict $shift]} {
    puts "ERROR shift $shift is not a number"
    exit 2
}
set channel [open $model]
set lines [split [read $channel] \n]
close $channel

# find the arc
# A timing group runs from its "timing() {" line to the line that closes it at the same indent.
set pin_line [lsearch -regexp $lines "^\\s*pin\\(\"?[string map {[ \\[ ] \\]} $pin_name]\"?\\)\\s*\\{"]
if {$pin_line < 0} {
    puts "ERROR $model has no pin $pin_name"
    exit 2
}
set shifted 0
set group_start -1
for {set index [expr {$pin_line + 1}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\(} $line]} {
        break
    }
    if {[regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
        set group_start $index
        set group_indent $indent
        set matched 0
        continue
    }
    if {$group_start < 0} {
        continue
    }
    if {[regexp "^\\s*timing_type\\s*:\\s*$timing_type\\s*;" $line]} {
        set matched 1
    }
    if {[string trimright $line] eq "$group_indent\}"} {
        if {$matched} {
            # shift the delays and constraints
            # Transition tables keep their values.
            set table ""
            for {set row $group_start} {$row < $index} {incr row} {
                set text [lindex $lines $row]
                regexp {^\s*(\w+)\([^)]*\)\s*\{} $text -> table
                if {$table in {cell_rise cell_fall rise_constraint fall_constraint}
                        && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $text -> head numbers tail]} {
                    set numbers [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $shift}] }]
                    lset lines $row "$head[join $numbers ,]$tail"
                    incr shifted
                }
            }
        }
        set group_start -1
    }
}
if {!$shifted} {
    puts "ERROR pin $pin_name of $model has no $timing_type arc"
    exit 2
}

# write the copy
set channel [open $copy w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "shifted $shifted value lines of $pin_name $timing_type by $shift ns into $copy"
