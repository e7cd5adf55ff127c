# ============================================================================
# top_cts.tcl : top clock trunk, trees, balance and repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl
source $flow_dir/scripts/top_common.tcl

set start [clock seconds]
load_top_corners $build_dir/3_place.odb $cts(corners)
read_constraints $level(sdc)
set_top_layer_parasitics $cts(clock_rc_layers)
set_dont_use $dont_use_cells
set_routing_layers -signal $place(signal_layers) -clock $cts(clock_layers)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Partition clock insertion
# ----------------------------------------------------------------------------

# A view written before the partition's tree has an ideal clock, so its arcs
# count from the pin and its least clock tree path is zero. Balanced to such
# a view, the top's registers would be clocked about 2 ns ahead of the
# partition's once its tree is built, so the stage stops instead.
set view_latency [dict create]
set view_range [dict create]
foreach corner $cts(corners) {
    set lib [lindex [dict get $level(macro_libs) $corner] 0]
    lassign [view_clock_latency $lib] least greatest
    if {$least <= 0.0} {
        error "$lib has no clock tree (least clock tree path $least ns): write the partition views from its clock tree database"
    }
    dict set view_latency $corner [expr {($least + $greatest) / 2}]
    dict set view_range $corner [list $least $greatest]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Once the top stitches chains, a scan flop with an open scan input or
# enable means that step was skipped, and the tree would be built for a
# netlist that changes again. Until then the open pins are only counted.
set open_scan_pins {}
foreach inst [$block getInsts] {
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] eq "NULL"} {
            lappend open_scan_pins "[$inst getName]/$pin"
        }
    }
}
set scan_note "Scan chains stitched: $scan(chains), open scan pins [llength $open_scan_pins]"
if {$scan(chains) > 0 && [llength $open_scan_pins] > 0} {
    error "[llength $open_scan_pins] open scan pins, first [lindex $open_scan_pins 0]: chains are not stitched"
}
puts $scan_note

# ----------------------------------------------------------------------------
# Floorplan facts
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] == 0} {
    error "no partitions in the top"
}
set part_south [[[lindex $partitions 0] getBBox] yMin]
set part_north [[[lindex $partitions 0] getBBox] yMax]

# Rows of the south band, nearest the partitions first, and of the north band
set south_rows {}
set north_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $part_south} {
        lappend south_rows [$box yMin]
    } elseif {[$box yMin] >= $part_north} {
        lappend north_rows [$box yMin]
    }
}
set south_rows [lsort -integer -decreasing -unique $south_rows]
set north_rows [lsort -integer -increasing -unique $north_rows]
set trunk_y [lindex $south_rows [expr {[llength $south_rows] / 2}]]
set edge_y  [lindex $south_rows 0]
set north_y [lindex $north_rows 0]

# Vertical corridors to the north band: the west margin and every channel
set corridors [list [expr {[[[lindex $partitions 0] getBBox] xMin] / 2}]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend corridors [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------

lassign $cts(buffer_pins) buffer_in buffer_out
set clock_buffers {}

# A buffer centred at x on the row at y, driving a new clock net of its own
# name from the given net
proc clock_buffer {name master_name net x y} {
    global block buffer_in buffer_out clock_buffers
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {max(0, $x - [$master getWidth] / 2)}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm $buffer_in] connect $net
    [$inst findITerm $buffer_out] connect $output
    lappend clock_buffers $inst
    return $output
}

# Repeaters from x_from to x_to, evenly spaced and never further apart than
# the trunk pitch. The last one stands at x_to. Returns its output net.
proc clock_chain {prefix net x_from x_to y} {
    global cts dbu
    set pitch [expr {$cts(trunk_pitch) * $dbu}]
    set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $pitch)))}]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / $count}]
        set net [clock_buffer ${prefix}_$step $cts(trunk_buffer) $net $x $y]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------------

# Clock gates keep their place on the clock net. Their gated nets are given
# to the tree builder with the other register nets.
set core_net  [[$block findBTerm clk_core] getNet]
set reg_net   [[$block findBTerm $cts(reg_clock)] getNet]
set gated_nets {}
foreach net [list $core_net $reg_net] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $clock_gate_cells} {
            lappend gated_nets [[$inst findITerm GCLK] getNet]
        }
    }
}

set part_pins {}
foreach inst $partitions {
    set iterm [$inst findITerm $cts(part_clock_pin)]
    if {[$iterm getNet] ne $core_net} {
        error "[$inst getName]/$cts(part_clock_pin) is not on [$core_net getName]"
    }
    $iterm disconnect
    lappend part_pins $iterm
}

# Register sinks by band and by stretch. A stretch ends midway between two
# partition clock pins.
set pin_x [lmap iterm $part_pins {expr {[[$iterm getBBox] xCenter]}}]
set bounds {}
foreach west [lrange $pin_x 0 end-1] east [lrange $pin_x 1 end] {
    lappend bounds [expr {($west + $east) / 2}]
}
set groups [dict create]
foreach iterm [$core_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set stretch 0
    foreach bound $bounds {
        if {$x >= $bound} {
            incr stretch
        }
    }
    set band [expr {$y < $part_south ? "south" : "north"}]
    dict lappend groups "$band $stretch" $iterm
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

# Root in the west margin beside the pin, then the split tree along the
# south band. Node k of a level lies midway between the pins it serves.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {[lindex $corridors 0]}]
set net [clock_buffer clk_root $cts(root_buffer) $core_net $root_x $trunk_y]

set nodes [list [list [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}] 0 [expr {[llength $pin_x] - 1}]]]
set net [clock_chain clk_trunk $net $root_x [lindex $nodes 0 0] $trunk_y]
set node_nets [list $net]
set taps {}
while {[llength $nodes] > 0} {
    set next_nodes {}
    set next_nets {}
    foreach node $nodes node_net $node_nets {
        lassign $node x first last
        if {$first == $last} {
            dict set taps $first $node_net
            continue
        }
        set middle [expr {($first + $last) / 2}]
        foreach {low high} [list $first $middle [expr {$middle + 1}] $last] {
            set target [expr {$low == $high ? [lindex $pin_x $low] : ([lindex $pin_x $low] + [lindex $pin_x $high]) / 2}]
            lappend next_nodes [list $target $low $high]
            lappend next_nets [clock_chain clk_trunk_${low}_$high $node_net $x $target $trunk_y]
        }
    }
    set nodes $next_nodes
    set node_nets $next_nets
}

# ----------------------------------------------------------------------------
# Branches at each tap
# ----------------------------------------------------------------------------

# Each branch is {kind index first target}: its first cell, a load of the
# tap net, and the partition pin or the net whose registers it clocks. The
# balance below puts delay in front of the first cell.
set branches {}
for {set index 0} {$index < [llength $part_pins]} {incr index} {
    set tap [dict get $taps $index]
    set x [lindex $pin_x $index]

    set iterm [lindex $part_pins $index]
    $iterm connect [clock_buffer clk_part_$index $cts(branch_buffer) $tap $x $edge_y]
    lappend branches [list partition $index [lindex $clock_buffers end] $iterm]

    if {[dict exists $groups "south $index"]} {
        set net [clock_buffer clk_south_$index $cts(branch_buffer) $tap $x $trunk_y]
        foreach sink [dict get $groups "south $index"] {
            $sink disconnect
            $sink connect $net
        }
        lappend branches [list south $index [lindex $clock_buffers end] $net]
    }

    # The north branch climbs the corridor nearest the middle of its sinks.
    if {[dict exists $groups "north $index"]} {
        set sinks [dict get $groups "north $index"]
        set sum 0
        foreach sink $sinks {
            lassign [$sink getAvgXY] found sink_x sink_y
            incr sum $sink_x
        }
        set middle [expr {$sum / [llength $sinks]}]
        set corridor [lindex [lsort -integer -index 1 [lmap c $corridors {list $c [expr {abs($c - $middle)}]}]] 0 0]
        set first [llength $clock_buffers]
        set net [clock_chain clk_foot_$index $tap $x $corridor $edge_y]
        set net [clock_buffer clk_north_$index $cts(branch_buffer) $net $corridor $north_y]
        foreach sink $sinks {
            $sink disconnect
            $sink connect $net
        }
        lappend branches [list north $index [lindex $clock_buffers $first] $net]
    }
}

# ----------------------------------------------------------------------------
# clk_reg root
# ----------------------------------------------------------------------------

# The root stands in the west margin, and repeaters carry the clock along the
# south band to the middle of the register port's sinks.
set reg_sinks [$reg_net getITerms]
set sum 0
foreach sink $reg_sinks {
    lassign [$sink getAvgXY] found x y
    incr sum $x
}
set reg_middle [expr {$sum / max(1, [llength $reg_sinks])}]
set net [clock_buffer clk_reg_root $cts(root_buffer) $reg_net $root_x $edge_y]
set reg_tree_net $net
if {$reg_middle - $root_x > $cts(trunk_pitch) * $dbu / 2} {
    set reg_tree_net [clock_chain clk_reg_trunk $net $root_x $reg_middle $edge_y]
}
foreach sink $reg_sinks {
    $sink disconnect
    $sink connect $reg_tree_net
}

source $flow_dir/scripts/padding.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The builder makes a tree for each listed net only: the branch nets, the
# clk_reg net and every gated net.
set tree_nets [list $reg_tree_net {*}$gated_nets]
foreach branch $branches {
    if {[lindex $branch 0] ne "partition"} {
        lappend tree_nets [lindex $branch 3]
    }
}
# The builder's own latency balance finds no clock from these roots and
# warns once for every sink (CTS-0179). The balance below takes its place.
suppress_message CTS 179
clock_tree_synthesis \
    -clk_nets [join [lmap net $tree_nets {$net getName}]] \
    -root_buf $cts(tree_root_buffer) \
    -buf_list $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
unsuppress_message CTS 179

# A buffer of the builder's stands at the middle of its loads. The builder
# put two leaf buffers of a merge stage's gated clock in the south band's
# repeater row, 1,000 um from their registers in the north band (400 ps of
# clock slew, run top-route-7). Buffers further than the reach from the
# middle of their loads are moved there, leaves first, before the
# legalization.
proc place_tree_buffers {reach} {
    global block dbu
    set moved 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set moved_now 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set box [[$iterm getInst] getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count == 0} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {$sum_x / $count - [$box getDX] / 2}]
            set y [expr {$sum_y / $count - [$box getDY] / 2}]
            lassign [$inst getLocation] old_x old_y
            if {abs($x - $old_x) + abs($y - $old_y) > $reach * $dbu} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr moved_now
            }
        }
        incr moved $moved_now
        if {$moved_now == 0} {
            break
        }
    }
    puts "Tree buffers moved to the middle of their loads: $moved"
}
place_tree_buffers $cts(buffer_reach)

# The builder can leave a short branch point unbuffered, so that one of its
# buffers drives up to twice the fanout limit. The loads of such a net are
# split by x behind new buffers of the driver's master.
proc split_wide_net {net} {
    global block cts buffer_in buffer_out
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set count [llength $loads]
    set groups [expr {($count + $cts(max_fanout) - 1) / $cts(max_fanout)}]
    set master [[[$net getFirstOutput] getInst] getMaster]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set name "[$net getName]_split_$group"
        set inst [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${name}_out]
        $branch setSigType CLOCK
        [$inst findITerm $buffer_in] connect $net
        [$inst findITerm $buffer_out] connect $branch
        set x_sum 0
        set y_sum 0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $branch
            incr x_sum $x
            incr y_sum $y
        }
        $inst setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
        $inst setPlacementStatus PLACED
    }
    puts "[$net getName]: $count loads split behind $groups buffers"
}

foreach port [list clk_core $cts(reg_clock)] {
    foreach entry [clock_tree_nets $port] {
        set net [lindex $entry 0]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$loads > $cts(max_fanout) && [$net getFirstOutput] ne "NULL" && [$net getBTerms] eq ""} {
            split_wide_net $net
        }
    }
}

source $flow_dir/scripts/padding.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Each tree root is {clock label first_cell pins}: the cell that delay goes
# in front of, and the pins whose mean arrival it is judged by. A partition
# is judged at its clock pin plus the latency that its view counts inside.

# Registers that a net reaches through buffers and inverters only
proc direct_registers {net} {
    global clock_gate_cells
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master getName] in $clock_gate_cells} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
                lappend queue [[[$iterm getInst] getFirstOutput] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pin [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pin [sta::sta_to_db_pin $pin] $pin
}

# Where a branch net also clocks gates, the builder gives its registers a
# tree of their own behind one buffer, on a net named after the branch with
# _regs appended. That buffer is then a root of its own under the branch.
proc tree_roots {clock label first net} {
    global block register_pin
    set registers [$block findNet [$net getName]_regs]
    if {$registers eq "NULL"} {
        set pins [lmap iterm [direct_registers $net] {dict get $register_pin $iterm}]
        return [list [list $clock $label $first $pins {}]]
    }
    set pins [lmap iterm [direct_registers $registers] {dict get $register_pin $iterm}]
    return [list [list $clock $label $first {} {}] \
        [list $clock ${label}_regs [[$registers getFirstOutput] getInst] $pins $label]]
}

# Roots under the taps: partitions, register branches and the clk_reg root
set roots {}
set root_of_net [dict create]
foreach branch $branches {
    lassign $branch kind index first target
    if {$kind eq "partition"} {
        set pins [get_pins [[$target getInst] getName]/[[$target getMTerm] getName]]
        lappend roots [list clk_core u_part$index $first $pins {}]
    } else {
        lappend roots {*}[tree_roots clk_core ${kind}_$index $first $target]
        dict set root_of_net $target ${kind}_$index
    }
}
lappend roots {*}[tree_roots $cts(reg_clock) reg_root [$block findInst clk_reg_root] $reg_tree_net]
dict set root_of_net $reg_tree_net reg_root

# Gated roots, each under the root whose tree reaches its gate
foreach net $gated_nets {
    set gate [[$net getFirstOutput] getInst]
    set parent ""
    set upper [[$gate findITerm CLK] getNet]
    while {$parent eq ""} {
        if {[dict exists $root_of_net $upper]} {
            set parent [dict get $root_of_net $upper]
            break
        }
        set driver [$upper getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
            error "clock gate [$gate getName] hangs on no branch"
        }
        set upper [[[$driver getInst] findITerm $buffer_in] getNet]
    }
    set clock [expr {$parent eq "reg_root" ? $cts(reg_clock) : "clk_core"}]
    set pins [lmap iterm [direct_registers $net] {dict get $register_pin $iterm}]
    if {[llength $pins] > 0} {
        lappend roots [list $clock [$gate getName] $gate $pins $parent]
    }
}

# Effective arrival of every root at one corner, empty for a root that
# clocks no register of its own
proc root_arrivals {roots corner} {
    global view_latency
    sta::worst_slack_cmd max
    set arrivals {}
    foreach root $roots {
        lassign $root clock label first pins
        if {[llength $pins] == 0} {
            lappend arrivals {}
            continue
        }
        set arrival [mean_clock_arrival_of $pins $corner]
        if {[string match u_part* $label]} {
            set arrival [expr {$arrival + [dict get $view_latency $corner]}]
        }
        lappend arrivals $arrival
    }
    return $arrivals
}

# A delay cell in front of the clock input of a root's first cell
proc delay_root {first count need} {
    global block cts buffer_in buffer_out clock_gate_cells
    set chosen ""
    foreach {cell delay} $cts(delay_cells) {
        if {$chosen eq "" && $delay <= $need} {
            set chosen $cell
        }
    }
    if {$chosen eq ""} {
        set chosen [lindex $cts(delay_cells) end-1]
    }
    set master [[ord::get_db] findMaster $chosen]
    set pin [expr {[[$first getMaster] getName] in $clock_gate_cells ? "CLK" : $buffer_in}]
    set input [$first findITerm $pin]
    set net [$input getNet]
    set inst [odb::dbInst_create $block $master clk_delay_$count]
    lassign [$first getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_delay_${count}_out]
    $output setSigType CLOCK
    $input disconnect
    [$inst findITerm $buffer_in] connect $net
    [$inst findITerm $buffer_out] connect $output
    $input connect $output
}

# The target is each clock's latest root before any delay. A root under the
# taps is delayed only by what all its gated roots need as well, and a gated
# root waits for a round in which its parent is not delayed.
source $flow_dir/scripts/padding.tcl
set delays 0
set target [dict create]
for {set round 0} {$round < $cts(balance_steps)} {incr round} {
    estimate_parasitics -placement
    set arrivals [root_arrivals $roots $cts(balance_corner)]
    set need [dict create]
    foreach root $roots arrival $arrivals {
        lassign $root clock label
        if {$arrival eq ""} {
            continue
        }
        if {$round == 0} {
            if {![dict exists $target $clock] || $arrival > [dict get $target $clock]} {
                dict set target $clock $arrival
            }
        }
        dict set need $label [expr {[dict get $target $clock] - $arrival}]
    }
    if {$round == 0} {
        dict for {clock latest} $target {
            set spread [lmap root $roots arrival $arrivals {expr {[lindex $root 0] eq $clock && $arrival ne "" ? $arrival : [continue]}}]
            puts [format "Balance %s at %s: roots from %.3f to %.3f ns" $clock $cts(balance_corner) \
                [tcl::mathfunc::min {*}$spread] $latest]
        }
    }

    set delayed {}
    foreach root $roots {
        lassign $root clock label first pins parent
        if {$parent ne ""} {
            continue
        }
        set shift [expr {[dict exists $need $label] ? [dict get $need $label] : 1e9}]
        foreach child $roots {
            if {[lindex $child 4] eq $label && [dict exists $need [lindex $child 1]]} {
                set shift [expr {min($shift, [dict get $need [lindex $child 1]])}]
            }
        }
        if {$shift > $cts(balance_tol) && $shift < 1e9} {
            delay_root $first $delays $shift
            incr delays
            lappend delayed $label
        }
    }
    set inserted [llength $delayed]
    foreach root $roots {
        lassign $root clock label first pins parent
        if {$parent ne "" && $parent ni $delayed && [dict get $need $label] > $cts(balance_tol)} {
            delay_root $first $delays [dict get $need $label]
            incr delays
            incr inserted
        }
    }
    puts "Balance round $round: $inserted delay cells"
    if {$inserted == 0} {
        break
    }

    # Delay cells of one root stand on one spot until they are legalized, and
    # the wire that legalization adds is measured in the next round.
    detailed_placement
}
if {$inserted > 0} {
    error "balance still inserts delay cells after $cts(balance_steps) rounds"
}

# ----------------------------------------------------------------------------
# Tree checks
# ----------------------------------------------------------------------------

# Every clock net keeps to the library's fanout limit, diodes aside.
set wide {}
foreach port [list clk_core $cts(reg_clock)] {
    foreach entry [clock_tree_nets $port] {
        set net [lindex $entry 0]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $cts(max_fanout)} {
            lappend wide "[$net getName] ($loads)"
        }
    }
}
if {[llength $wide] > 0} {
    error "clock nets above fanout $cts(max_fanout): [join $wide {, }]"
}

# Arrivals at every register of the top and at each partition's clock pin,
# the latter with the least and greatest clock tree path of its view added
proc pin_range {pins corner {offsets {0.0 0.0}}} {
    set times [lmap pin $pins {pin_clock_arrival $pin $corner}]
    lassign $offsets early late
    return [list [expr {[tcl::mathfunc::min {*}$times] + $early}] [expr {[tcl::mathfunc::max {*}$times] + $late}]]
}

set balance_report [list $scan_note "Trunk and branch buffers [llength $clock_buffers], delay cells $delays"]
lappend balance_report [format "%-8s %-9s %16s %16s %22s %16s" clock corner "root means" "registers" "partition pins" "with insertion"]
foreach corner $cts(corners) {
    estimate_parasitics -placement
    set arrivals [root_arrivals $roots $corner]
    foreach clock [list clk_core $cts(reg_clock)] {
        set spread [lmap root $roots arrival $arrivals {expr {[lindex $root 0] eq $clock && $arrival ne "" ? $arrival : [continue]}}]
        set pins {}
        set part_pins_sta {}
        foreach root $roots {
            lassign $root root_clock label first root_pins
            if {$root_clock ne $clock} {
                continue
            }
            if {[string match u_part* $label]} {
                lappend part_pins_sta {*}$root_pins
            } else {
                lappend pins {*}$root_pins
            }
        }
        set row [list $clock $corner [format "%.3f-%.3f" [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]] \
            [format "%.3f-%.3f" {*}[pin_range $pins $corner]]]
        if {[llength $part_pins_sta] > 0} {
            lappend row [format "%.3f-%.3f" {*}[pin_range $part_pins_sta $corner]] \
                [format "%.3f-%.3f" {*}[pin_range $part_pins_sta $corner [dict get $view_range $corner]]]
        } else {
            lappend row - -
        }
        lappend balance_report [format "%-8s %-9s %16s %16s %22s %16s" {*}$row]
    }
}
lappend balance_report "Partition insertion from the views: [join [lmap corner $cts(corners) {format {%s %.3f-%.3f ns} $corner {*}[dict get $view_range $corner]}] {, }]"

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port delays now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints $level(sdc)
estimate_parasitics -placement
report_stage 4_1_cts_tree $cts(corners) $start {} $balance_report

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The partition views can change after the top is placed. A partition pin
# has no limits of its own, so a new arc from it onto a long net shows no
# violation, and only a wire length limit buffers that net.
set_max_fanout $cts(max_fanout) [current_design]
repair_design -max_wire_length $cts(max_wire_length)
source $flow_dir/scripts/padding.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(max_buffer_pct)

source $flow_dir/scripts/padding.tcl
detailed_placement
global_connect
check_placement -verbose

# The tree's cells stay where the balance left them. Legalization after
# repair at global route moved the delay cells of one south branch up to
# 330 um apart along the repeater row, and that branch reached its
# registers 1.5 ns after the neighbouring one (run top-route-7).
set tree_cells 0
foreach port [list clk_core $cts(reg_clock)] {
    foreach entry [clock_tree_nets $port] {
        set driver [[lindex $entry 0] getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
            [$driver getInst] setPlacementStatus FIRM
            incr tree_cells
        }
    }
}
puts "Tree cells held in place: $tree_cells"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts $cts(corners) $start [list \
    [list report_clock_latency -clocks $cts(reg_clock) -digits 3] \
    [list report_checks -path_delay max -group_path_count $cts(report_paths) -format end] \
    [list report_checks -path_delay min -group_path_count $cts(report_paths) -format end] \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_design_area}] $balance_report

write_db $build_dir/4_cts.odb
