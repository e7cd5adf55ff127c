# ============================================================================
# scan_chains.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flip-flops in column order
# ----------------------------------------------------------------------------

# The die is cut into columns of scan(column) um. Flip-flops are taken up
# one column and down the next, west to east, so that each link in a chain
# goes to a near neighbour.
set scan_masters {}
foreach {plain twin} [array get scan_twin] {
    lappend scan_masters $twin
}

set dbu    [$block getDbUnitsPerMicron]
set column [expr {round($scan(column) * $dbu)}]
set span   [expr {[[$block getDieArea] yMax] + 1}]
set keyed  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set index [expr {$x / $column}]
    set rise  [expr {$index % 2 == 0 ? $y : $span - $y}]
    lappend keyed [list [expr {$index * 2 * $span + $rise}] $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

set enable [$block findNet $scan(enable)]
if {$enable eq "NULL"} {
    error "no net $scan(enable) for the scan enable"
}

set count  [llength $ordered]
set chains $scan(chains)
if {$count < $chains} {
    error "$count scan flip-flops for $chains chains"
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]

    # Chain input from its port
    set input [$block findBTerm "$scan(input)\[$chain\]"]
    if {$input eq "NULL"} {
        error "no port $scan(input)\[$chain\]"
    }
    set previous [$input getNet]

    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $ordered $index]
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [scan_pin_net $inst Q]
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
    lappend lengths [expr {$last - $first + 1}]
}

puts "Scan chains: $chains, lengths [join $lengths {, }]"
