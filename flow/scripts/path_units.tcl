# ============================================================================
# path_units.tcl : worst setup paths by start and end unit
# ============================================================================

# Unit of a pin: the first two levels of its instance name, or port
proc pin_unit {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set parts [lrange [split [get_full_name $pin] /] 0 end-1]
    if {[llength $parts] < 2} {
        return (own)
    }
    if {[llength $parts] == 2} {
        return [lindex $parts 0]
    }
    return [join [lrange $parts 0 1] /]
}

# Logic depth counts the cells between the launching and capturing
# registers or ports.
proc path_depth {timing_path} {
    set cells {}
    foreach point [get_property $timing_path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            set name [join [lrange [split [get_full_name $pin] /] 0 end-1] /]
            if {[lindex $cells end] ne $name} {
                lappend cells $name
            }
        }
    }
    set depth [llength $cells]
    foreach pin [list [get_property $timing_path startpoint] [get_property $timing_path endpoint]] {
        if {![get_property $pin is_port]} {
            incr depth -1
        }
    }
    return $depth
}

proc path_line {timing_path} {
    set start [get_property $timing_path startpoint]
    set end   [get_property $timing_path endpoint]
    return [format "%8.3f %5d  %-28s %-28s %s -> %s" [get_property $timing_path slack] [path_depth $timing_path] \
        [pin_unit $start] [pin_unit $end] [get_full_name $start] [get_full_name $end]]
}

# The worst paths to distinct endpoints, then the worst path of each pair
# of start and end units among the worst 5,000 endpoints.
proc write_path_units {path count} {
    set found {}
    foreach timing_path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [get_property $timing_path slack] $timing_path]
    }
    set found [lsort -real -index 0 $found]

    set header [format "%-8s %5s  %-28s %-28s %s" slack depth "start unit" "end unit" "start pin -> end pin"]
    set channel [open $path w]
    puts $channel "Worst $count endpoints"
    puts $channel ""
    puts $channel $header
    foreach entry [lrange $found 0 [expr {$count - 1}]] {
        puts $channel [path_line [lindex $entry 1]]
    }

    set pairs {}
    foreach entry $found {
        set timing_path [lindex $entry 1]
        set pair "[pin_unit [get_property $timing_path startpoint]] [pin_unit [get_property $timing_path endpoint]]"
        if {![dict exists $pairs $pair]} {
            dict set pairs $pair $timing_path
        }
    }
    puts $channel ""
    puts $channel "Worst path of each start and end unit"
    puts $channel ""
    puts $channel $header
    foreach timing_path [lrange [dict values $pairs] 0 [expr {$count - 1}]] {
        puts $channel [path_line $timing_path]
    }
    close $channel
}
