# Chital-MTT timing exceptions
source flow/views_load.tcl
set mode $::env(EXCEPTIONS_MODE)

# Read the mode's constraints as sign-off reads them
# ::scan_ports_free and ::views_no_driver stay unset, so the case analysis and the drivers stay in.
foreach constraints $::env(EXCEPTIONS_SDC) {
    read_sdc $constraints
}
puts "exceptions: mode $mode, [sta::endpoint_count] timed endpoints"

# Count the endpoints of the paths that one exception matches
# The hold-only false paths match the same paths as the set_max_delay above them, so the paths are found
# by their setup check, which the exception leaves in place.
proc count_exception {file line command args} {
    global mode covered
    set from {}
    set to {}
    set value ""
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -from { set args [lassign $args from] }
            -to { set args [lassign $args to] }
            -setup - -hold - -ignore_clock_latency {}
            default {
                if {[string match -* $word]} {
                    error "exceptions: [file tail $file]:$line has $word, which this count does not follow"
                }
                set value $word
            }
        }
    }
    if {$from eq "" && $to eq ""} {
        error "exceptions: [file tail $file]:$line names neither -from nor -to"
    }
    set search [list -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend search -from $from
    }
    if {$to ne ""} {
        lappend search -to $to
    }
    set ends {}
    foreach path_end [find_timing_paths {*}$search] {
        set pin [$path_end pin]
        dict set ends [get_full_name $pin] $pin
    }
    puts $::report "$mode [file tail $file]:$line $command"
    foreach name [lsort [dict keys $ends]] {
        puts $::report "    $name"
    }

    # Group the endpoints by register, with bit indices and cell suffixes dropped
    set groups {}
    dict for {name pin} $ends {
        dict set covered $name 1
        if {[$pin is_top_level_port]} {
            dict incr groups port
            continue
        }
        set instance [get_full_name [$pin instance]]
        if {[regexp {^_[0-9]+_$} $instance]} {
            set register "[get_name [[$pin instance] liberty_cell]] cells"
        } else {
            regsub {\$.*$} $instance {} register
            regsub -all {\[[0-9]+\]} $register {[*]} register
        }
        dict incr groups "$register/[get_name [$pin port]]"
    }
    set kinds {}
    dict for {group count} $groups {
        lappend kinds "$group $count"
    }
    puts [format "exceptions: %s %s:%d %s, %d endpoints (%s)" $mode [file tail $file] $line [string trim "$command $value"] \
        [dict size $ends] [join [lsort $kinds] ", "]]
}

# Report the case analysis that the mode sets
proc report_case {file line value objects} {
    global mode
    set pins {}
    foreach object [concat {*}$objects] {
        if {[catch {sta::get_port_pin_error port $object} pin]} {
            lappend pins $object
            continue
        }
        if {![$pin is_top_level_port]} {
            lappend pins $pin
            continue
        }
        puts [format "exceptions: %s %s:%d set_case_analysis %s %s, held at %s" $mode [file tail $file] $line \
            $value [get_full_name $object] [sta::pin_case_logic_value $pin]]
    }
    if {[llength $pins]} {
        set held [lsort -unique [lmap pin $pins {sta::pin_case_logic_value $pin}]]
        puts [format "exceptions: %s %s:%d set_case_analysis %s on %d pins, held at %s" $mode [file tail $file] $line \
            $value [llength $pins] [join $held ", "]]
    }
}

# Find every exception in the constraint files and count it
set report [open $::env(EXCEPTIONS_REPORT) w]
set covered {}
set count 0
foreach constraints $::env(EXCEPTIONS_SDC) {
    set handle [open $constraints]
    set lines [split [read $handle] \n]
    close $handle
    set number 0
    set found 0
    set pending ""
    foreach text $lines {
        incr number

        # Join continued lines and name the command by its first line
        if {$pending eq ""} {
            set first $number
        }
        if {[regexp {\\$} $text]} {
            append pending [string range $text 0 end-1] " "
            continue
        }
        set text [string trim "$pending$text"]
        set pending ""
        set line $first
        if {[regexp {^(set_false_path|set_max_delay|set_multicycle_path)\s} $text -> command]} {
            eval [list count_exception $constraints $line $command] [string range $text [string length $command] end]
            incr count
            incr found
        } elseif {[regexp {^set_case_analysis\s+(\S+)\s+(.*)$} $text -> value ports]} {
            report_case $constraints $line $value [eval list $ports]
            incr count
            incr found
        }
    }

    # Stop on an exception that was not read, such as one inside a loop
    set anywhere [regexp -all {set_false_path|set_max_delay|set_multicycle_path|set_case_analysis} [join $lines \n]]
    if {$anywhere != $found} {
        error "exceptions: [file tail $constraints] names $anywhere exceptions, of which $found were read"
    }
}
puts "exceptions: mode $mode, $count exceptions with the case analysis, [dict size $covered] endpoints under an exception"
close $report
