# ============================================================================
# scan_chains.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Location order
# ----------------------------------------------------------------------------

# The die is cut into columns of scan(column) um. Flip-flops are taken up
# one column and down the next, west to east, so that each link in a chain
# goes to a near neighbour. With scan(tiers) set, the die is also cut into
# that many horizontal tiers, and the order runs east along the south tier
# and back west along the next, so that a band is not crossed in every
# column.
set column  [expr {round($scan(column) * $dbu)}]
set span    [expr {[[$block getDieArea] yMax] + 1}]
set columns [expr {[[$block getDieArea] xMax] / $column + 1}]
set tiers   [expr {[info exists scan(tiers)] ? $scan(tiers) : 1}]
set tier_height [expr {($span + $tiers - 1) / $tiers}]

proc scan_order_key {x y} {
    global column span columns tier_height
    set tier  [expr {$y / $tier_height}]
    set index [expr {$x / $column}]
    if {$tier % 2 == 1} {
        set index [expr {$columns - 1 - $index}]
    }
    set rise [expr {$index % 2 == 0 ? $y : $span - $y}]
    return [expr {($tier * $columns + $index) * 2 * $span + $rise}]
}

set scan_masters {}
foreach {plain twin} [array get scan_twin] {
    lappend scan_masters $twin
}

set keyed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set box [$inst getBBox]
    lappend keyed [list [scan_order_key [$box xMin] [$box yMin]] $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# scan(domains) lists each clock port with its scan enable net and chains.
# A flip-flop's domain is the port that its clock net reaches through clock
# gates. Without the setting, every flip-flop goes on scan(enable) and the
# chains are numbered from 0.
if {[info exists scan(domains)]} {
    set domains $scan(domains)
} else {
    set all_chains {}
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        lappend all_chains $chain
    }
    set domains [list [list {} $scan(enable) $all_chains]]
}

set domain_count [llength $domains]
set chain_count 0
for {set domain 0} {$domain < $domain_count} {incr domain} {
    lassign [lindex $domains $domain] port enable_name chains
    set domain_flops($domain) {}
    set domain_of_port($port) $domain
    # Flattened names keep the netlist's escaped hierarchy divider
    set enable($domain) [$block findNet [string map {/ \\/} $enable_name]]
    if {$enable($domain) eq "NULL"} {
        error "no net $enable_name for the scan enable"
    }
    # A copy of the enable that the floorplan carried to the upper tier
    # serves the flip-flops there
    set upper_enable($domain) $enable($domain)
    if {[info exists scan(upper_enables)] && [dict exists $scan(upper_enables) $enable_name]} {
        set upper_enable($domain) [$block findNet [dict get $scan(upper_enables) $enable_name]]
        if {$upper_enable($domain) eq "NULL"} {
            error "no net [dict get $scan(upper_enables) $enable_name] for the upper tier's scan enable"
        }
    }
    incr chain_count [llength $chains]
}
if {$chain_count != $scan(chains)} {
    error "scan(domains) holds $chain_count chains, scan(chains) is $scan(chains)"
}

foreach inst $ordered {
    if {![info exists scan(domains)]} {
        lappend domain_flops(0) $inst
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set root ""
    while {$root eq ""} {
        if {$net eq "NULL"} {
            error "[$inst getName]: clock net is open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_gate_cells} {
            error "[$inst getName]: clock net [$net getName] is not driven by a port or a clock gate"
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    if {![info exists domain_of_port($root)]} {
        error "[$inst getName] is clocked by $root, which has no scan domain"
    }
    lappend domain_flops($domain_of_port($root)) $inst
}

proc connect_enable {inst domain} {
    global enable upper_enable tier_height
    lassign [$inst getLocation] x y
    [$inst findITerm SCE] connect [expr {$y < $tier_height ? $enable($domain) : $upper_enable($domain)}]
}

# ----------------------------------------------------------------------------
# Chain ends and partition passes
# ----------------------------------------------------------------------------

# A chain whose input port feeds a partition's scan input gets its own
# segment between the port and that pin. The partition chains it then
# passes are counted from scan(partition_lengths) up to the output port.
proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

set passes 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set input [$block findBTerm "$scan(input)\[$chain\]"]
    if {$input eq "NULL"} {
        error "no port $scan(input)\[$chain\]"
    }
    if {[$input getNet] eq "NULL"} {
        $input connect [odb::dbNet_create $block "$scan(input)\[$chain\]"]
    }
    set sinks [[$input getNet] getITerms]
    set base($chain)  0
    set end($chain)   ""
    set route($chain) {}
    if {[llength $sinks] == 0} {
        continue
    }
    if {[llength $sinks] > 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        error "$scan(input)\[$chain\] feeds [llength $sinks] pins, expected one partition scan input"
    }
    set end($chain) [lindex $sinks 0]

    set pin $end($chain)
    while {1} {
        set name [[$pin getMTerm] getName]
        if {![regexp "^$scan(input)\\\[(\\d+)\\\]\$" $name -> part_chain]} {
            error "$scan(input)\[$chain\] reaches [[$pin getInst] getName]/$name, not a partition scan input"
        }
        if {$part_chain >= [llength $scan(partition_lengths)]} {
            error "[[$pin getInst] getName]/$name has no length in scan(partition_lengths)"
        }
        set pass "[[$pin getInst] getName]/$name"
        if {[info exists passed($pass)]} {
            error "$pass is on two chains"
        }
        set passed($pass) $chain
        incr passes
        incr base($chain) [lindex $scan(partition_lengths) $part_chain]
        lappend route($chain) $pass

        set net [[[$pin getInst] findITerm "$scan(output)\[$part_chain\]"] getNet]
        if {$net eq "NULL"} {
            error "[[$pin getInst] getName]/$scan(output)\[$part_chain\] is open"
        }
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend next $iterm
            }
        }
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $next] == 0 && $ports eq [list "$scan(output)\[$chain\]"]} {
            break
        }
        if {[llength $next] != 1 || [llength $ports] != 0 || ![[[[lindex $next 0] getInst] getMaster] isBlock]} {
            error "$pass leads to [llength $next] pins and ports {$ports}, expected one partition scan input or $scan(output)\[$chain\]"
        }
        set pin [lindex $next 0]
    }
}

# Every scan input of every partition must lie on a chain
set partition_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp "^$scan(input)\\\[\\d+\\\]\$" [[$iterm getMTerm] getName]]} {
                incr partition_pins
            }
        }
    }
}
if {$passes != $partition_pins} {
    error "$passes of $partition_pins partition scan inputs lie on a chain"
}

# ----------------------------------------------------------------------------
# Segment lengths
# ----------------------------------------------------------------------------

# The flip-flops of a domain fill its shortest chains first, so that the
# chains end as even as the partition passes allow. A chain's share is
# level - base, and segments are cut at whole flip-flops of the running sum,
# all in integers.
proc scan_segment_sizes {count bases} {
    set sorted [lsort -integer $bases]
    set filled [llength $bases]
    set sum 0
    for {set index 0} {$index < [llength $sorted]} {incr index} {
        incr sum [lindex $sorted $index]
        set next [lindex $sorted [expr {$index + 1}]]
        if {$next eq "" || ($count + $sum) <= $next * ($index + 1)} {
            set filled [expr {$index + 1}]
            break
        }
    }
    set level [expr {$count + $sum}]
    set sizes {}
    set total 0
    set cut 0
    foreach base $bases {
        set share [expr {max(0, $level - $base * $filled)}]
        incr total $share
        set next_cut [expr {$total / $filled}]
        lappend sizes [expr {$next_cut - $cut}]
        set cut $next_cut
    }
    return $sizes
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

for {set domain 0} {$domain < $domain_count} {incr domain} {
    lassign [lindex $domains $domain] port enable_name chains
    set flops $domain_flops($domain)
    if {[llength $flops] < [llength $chains]} {
        error "[llength $flops] scan flip-flops for [llength $chains] chains"
    }

    # Segments that end on a partition pin are laid in the order of their
    # pins, so that each ends near its pin. Chains that end at their output
    # port keep their number order.
    set keyed {}
    foreach chain $chains {
        set key -1
        if {$end($chain) ne ""} {
            lassign [$end($chain) getAvgXY] found x y
            set key [scan_order_key $x $y]
        }
        lappend keyed [list $key $chain]
    }
    set laid {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend laid [lindex $entry 1]
    }
    set bases [lmap chain $laid {set base($chain)}]
    set sizes [scan_segment_sizes [llength $flops] $bases]

    # Segments are runs of the location order, or with scan(interleave) the
    # flip-flops are dealt in that order, each to the chain furthest behind
    # its share, so that every chain runs the whole order.
    set first 0
    foreach chain $laid size $sizes {
        set dealt($chain) [lrange $flops $first [expr {$first + $size - 1}]]
        incr first $size
    }
    if {[info exists scan(interleave)] && $scan(interleave)} {
        foreach chain $laid {
            set dealt($chain) {}
        }
        set total [llength $flops]
        set count 0
        foreach inst $flops {
            incr count
            set best ""
            foreach chain $laid size $sizes {
                set lag [expr {double($size) * $count / $total - [llength $dealt($chain)]}]
                if {[llength $dealt($chain)] < $size && ($best eq "" || $lag > $best_lag)} {
                    set best     $chain
                    set best_lag $lag
                }
            }
            lappend dealt($best) $inst
        }
    }

    foreach chain $laid size $sizes {
        set segment($chain) $size
        if {$size == 0} {
            if {$end($chain) eq ""} {
                error "no scan flip-flop for chain $chain"
            }
            continue
        }

        # A chain through partitions is cut in two when interleaved. The
        # head takes its south-tier flip-flops west of the partition pin it
        # enters, and the tail the rest, from the last partition's output to
        # the output port. Both ends of the chain then lie near the west
        # pins, which functional timing gives half a period.
        set head $dealt($chain)
        set tail {}
        if {$end($chain) ne "" && [info exists scan(interleave)] && $scan(interleave)} {
            lassign [$end($chain) getAvgXY] found entry_x entry_y
            set head {}
            foreach inst $dealt($chain) {
                lassign [$inst getLocation] x y
                if {$y < $tier_height && $x < $entry_x} {
                    lappend head $inst
                } else {
                    lappend tail $inst
                }
            }
        }

        # Chain input from its port
        set input [$block findBTerm "$scan(input)\[$chain\]"]
        set previous [$input getNet]
        if {$end($chain) ne ""} {
            $end($chain) disconnect
        }

        foreach inst $head {
            connect_enable $inst $domain
            [$inst findITerm SCD] connect $previous
            set previous [scan_pin_net $inst Q]
        }

        # The head feeds its partition pin, and the tail follows the last
        # partition's output
        if {$end($chain) ne ""} {
            $end($chain) connect $previous
            if {[llength $tail] == 0} {
                continue
            }
            # The port's old net keeps its name, which the netlist would
            # then give both the partition's output and the port
            set output [$block findBTerm "$scan(output)\[$chain\]"]
            set previous [$output getNet]
            $output disconnect
            $previous rename "scan_tail_$chain"
            foreach inst $tail {
                connect_enable $inst $domain
                [$inst findITerm SCD] connect $previous
                set previous [scan_pin_net $inst Q]
            }
            $output connect $previous
            puts [format "Scan chain %d: %d flip-flops ahead of the partitions, %d behind" $chain [llength $head] [llength $tail]]
            continue
        }

        # The output port leaves its tie cell for the last flip-flop
        set output [$block findBTerm "$scan(output)\[$chain\]"]
        if {$output eq "NULL"} {
            error "no port $scan(output)\[$chain\]"
        }
        set old [$output getNet]
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[[$tie getMaster] getName] ni [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]} {
                error "$scan(output)\[$chain\] is driven by [$tie getName], not a tie cell"
            }
            odb::dbInst_destroy $tie
        }
        $output disconnect
        odb::dbNet_destroy $old
        $output connect $previous
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend lengths [expr {$segment($chain) + $base($chain)}]
    if {$base($chain) > 0} {
        puts [format "Scan chain %d: %4d flip-flops, then %s (%d)" \
            $chain $segment($chain) [join $route($chain) " "] $base($chain)]
    }
}
puts "Scan chains: $scan(chains), lengths [join $lengths {, }]"
