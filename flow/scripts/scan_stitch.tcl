# Scan stitch by placement, after global placement
#
# Chains take the scan port pairs that nothing uses yet (the ports of a
# hardened block's chains are wired in the RTL). The scan flops are cut into
# one band per chain along the edge that holds the scan ports (by height for
# ports on the east or west edge, by x for the south or north), with equal
# counts, so chains differ by one flop at most. A chain runs away from the
# edge through one half of its band and back through the other half, so it
# starts and ends near its ports. Inside a band the flops of each clock and
# edge form their own run, with a lockup latch at each change, and the chain
# ends in a DLLx1 lockup latch that drives its scan_out port.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set max_chain_length 600
set max_hop_um 30.0

proc stitch_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Loads of a net other than buffers, followed through the buffers
proc stitch_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[stitch_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The port and edge that clock a flop, through buffers, inverters and clock gates
proc stitch_domain {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return "[[lindex $ports 0] getName] $edge" }
        set driver [stitch_driver $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match INV* $master]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
        set input [expr {[string match ICG* $master] ? [$source findITerm CLK] : [$source findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return "unknown $edge"
}

# scan flops, by master
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# free scan port pairs: nothing reads the scan_in, a tie cell drives the scan_out
set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        if {![llength [stitch_loads [$bterm getNet]]]} { dict set scan_in $index $bterm }
    }
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        set net [$bterm getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [stitch_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            dict set scan_out $index $bterm
        }
    }
}
set pairs {}
foreach index [lsort -integer [dict keys $scan_in]] {
    if {[dict exists $scan_out $index]} { lappend pairs $index }
}
set chain_count [llength $pairs]
if {$chain_count == 0} {
    error "scan stitch: no free scan_in and scan_out pair"
}
set longest [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
if {$longest > $max_chain_length} {
    error "scan stitch: [llength $flops] flops need chains of $longest on $chain_count port pairs, over $max_chain_length"
}

# The edge nearest the scan ports sets the bands: across is the index of
# the coordinate that cuts them (1 x, 2 y), along the other one, and away
# the order along it that leaves the edge.
set die [$block getDieArea]
set port_x 0
set port_y 0
foreach index $pairs {
    lassign [stitch_center [dict get $scan_in $index]] x y
    incr port_x $x
    incr port_y $y
}
set port_x [expr {$port_x / $chain_count}]
set port_y [expr {$port_y / $chain_count}]
set edges [list \
    [list east [expr {[$die xMax] - $port_x}] 2 1 -decreasing] \
    [list west [expr {$port_x - [$die xMin]}] 2 1 -increasing] \
    [list north [expr {[$die yMax] - $port_y}] 1 2 -decreasing] \
    [list south [expr {$port_y - [$die yMin]}] 1 2 -increasing]]
lassign [lindex [lsort -integer -index 1 $edges] 0] port_edge distance across along away
set back [expr {$away eq "-increasing" ? "-decreasing" : "-increasing"}]

# chains in the order of their scan_in ports along that edge
set ports_along [lmap index $pairs { list $index [lindex [stitch_center [dict get $scan_in $index]] [expr {$across - 1}]] }]
set chain_order [lmap entry [lsort -integer -index 1 $ports_along] { lindex $entry 0 }]

# A synchronizer's second stage follows its first in the chain, so that
# the first stage feeds its own second stage and nothing else. Where the
# first stage ended a run, its lockup latch was a second load on it.
set follower {}
foreach inst $flops {
    if {[regsub {\.stage1(\\?\[|\$)} [$inst getName] {.stage2\1} partner]} {
        set other [$block findInst $partner]
        if {$other ne "NULL" && [string match SDF* [[$other getMaster] getName]]} {
            dict set follower $inst $other
        }
    }
}
set following [dict values $follower]

# flops across the edge, with their clock domain, then cut into bands
set placed {}
foreach inst $flops {
    if {$inst in $following} continue
    lassign [stitch_center $inst] x y
    lappend placed [list $inst $x $y [stitch_domain $inst]]
}
set placed [lsort -integer -index $across $placed]
set base [expr {[llength $placed] / $chain_count}]
set extra [expr {[llength $placed] % $chain_count}]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chains by placement: chain, scan_in, scan_out, length, then the elements from scan_in on"
set start 0
set worst_hop 0.0
set latch_count 0
set chain_lengths {}
set band 0
set old_nets {}
foreach index $chain_order {
    set length [expr {$base + ($band < $extra ? 1 : 0)}]
    set members [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length
    incr band

    # one run a domain, the largest first; away from the ports along the
    # first half of the run's flops, back along the second half
    set domains {}
    foreach entry $members { dict lappend domains [lindex $entry 3] $entry }
    set runs [lsort -integer -decreasing -index 1 [lmap {domain entries} $domains { list $domain [llength $entries] }]]
    set chain {}
    foreach run $runs {
        set entries [dict get $domains [lindex $run 0]]
        set half [expr {[llength $entries] / 2}]
        set outward [lsort -integer $away -index $along [lrange $entries 0 [expr {$half - 1}]]]
        set inward [lsort -integer $back -index $along [lrange $entries $half end]]
        foreach entry [concat $outward $inward] {
            set inst [lindex $entry 0]
            lappend chain [list $inst [lindex $run 0]]
            if {[dict exists $follower $inst]} { lappend chain [list [dict get $follower $inst] [lindex $run 0]] }
        }
    }

    # scan_in to the first flop, then QN to SI along the chain
    set previous_net [[dict get $scan_in $index] getNet]
    set previous_point [stitch_center [dict get $scan_in $index]]
    set previous_domain ""
    set previous_inst ""
    set elements {}
    foreach entry $chain {
        lassign $entry inst domain

        # A lockup latch on the clock of the run that ends holds its last
        # bit for half a cycle, so the next run's first flop can't take it early.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set kind [expr {[lindex $previous_domain 1] eq "rise" ? "DLLx1" : "DHLx1"}]
            set latch [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] "scan_lockup_${index}_[incr latch_count]"]
            set location [$previous_inst getLocation]
            $latch setLocation [lindex $location 0] [lindex $location 1]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_${index}_${latch_count}_q"]
            [$latch findITerm Q] connect $previous_net
            lappend elements [$latch getName]
        }

        [$inst findITerm SI] connect $previous_net
        set point [stitch_center $inst]
        set hop [expr {(abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])) / double($dbu)}]
        set worst_hop [expr {max($worst_hop, $hop)}]
        set previous_point $point
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]_qn"]
            $output connect $previous_net
        }
        set previous_domain $domain
        set previous_inst $inst
        lappend elements [$inst getName]
    }

    # The chain's own lockup latch at the port, on the last flop's clock
    set kind [expr {[lindex $previous_domain 1] eq "rise" ? "DLLx1" : "DHLx1"}]
    set latch [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] "scan_lockup_$index"]
    set location [$previous_inst getLocation]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
    lappend elements [$latch getName]

    # The scan_out port gets a net of its own for the latch. Its tie cell,
    # which the ports may share once the buffers between them are removed,
    # goes below when no port is left on it.
    set port [dict get $scan_out $index]
    lappend old_nets [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $port connect $out_net
    [$latch findITerm Q] connect $out_net

    lappend chain_lengths [llength $chain]
    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach name $elements { puts $report "  $name" }
}
close $report

# Tie cells and buffers that drove the scan_out ports before go with their
# nets, once nothing else reads them
set nets [lsort -unique $old_nets]
set removed {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # a net that two buffers shared comes up twice
    if {[dict exists $removed $net]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach driver $drivers {
        if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    dict set removed $net 1
    odb::dbNet_destroy $net
}

puts [format "scan stitch: %d flops in %d chains of %d to %d, %d synchronizer stages after their first, %d lockup latches inside chains, longest hop %.1f um, bands from the %s edge" \
    [llength $flops] $chain_count [tcl::mathfunc::min {*}$chain_lengths] [tcl::mathfunc::max {*}$chain_lengths] \
    [dict size $follower] $latch_count $worst_hop $port_edge]
if {$worst_hop > $max_hop_um} {
    puts [format "scan stitch: warning, a hop of %.1f um is over %.0f um" $worst_hop $max_hop_um]
}

# scan_en tree, where the level asks for one (SCAN_ENABLE_FANOUT). The
# buffers that timed placement put on the enable go, and its loads are cut
# in halves by place, across the longer side, until no part has more loads
# than that; a buffer in the middle of each part drives it. The buffers are
# grouped the same way, level by level, until the port's net drives no more
# than that many.
proc stitch_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [stitch_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [stitch_groups [lrange $sorted $half end] $limit]
}

if {[info exists ::env(SCAN_ENABLE_FANOUT)] && $::env(SCAN_ENABLE_FANOUT) ne ""} {
    set fanout $::env(SCAN_ENABLE_FANOUT)
    set port_net [[$block findBTerm scan_en] getNet]

    # the tree starts behind the port's own buffer, where the flow put one
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} { set port_net [$iterm getNet] }
        }
    }

    # loads through the buffers below, which are taken out
    set items {}
    set old_buffers {}
    set old_nets {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend old_buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                        lappend old_nets [$output getNet]
                    }
                }
            } else {
                lappend items [list $iterm {*}[stitch_center $inst]]
            }
        }
    }
    foreach item $items { [lindex $item 0] disconnect }
    foreach buffer $old_buffers { odb::dbInst_destroy $buffer }
    foreach net $old_nets { odb::dbNet_destroy $net }

    set load_count [llength $items]
    set buffer_count 0
    set level 0
    while {[llength $items] > $fanout} {
        incr level
        # leaves drive flops nearby, the levels above drive buffers far apart
        set master [$db findMaster [expr {$level == 1 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
        set next {}
        foreach group [stitch_groups $items $fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
            incr buffer_count
            set buffer [odb::dbInst_create $block $master "scan_enable_tree_${level}_$buffer_count"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "scan_enable_tree_${level}_${buffer_count}_y"]
            [$buffer findITerm Y] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set items $next
    }
    foreach item $items { [lindex $item 0] connect $port_net }
    puts "scan stitch: scan_en drives $load_count loads through $buffer_count buffers in $level levels, [llength $old_buffers] buffers of placement taken out"
}
