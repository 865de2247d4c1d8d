# Scan stitch by placement, after global placement
#
# Chains take the scan port pairs that nothing uses yet (the ports of a
# hardened block's chains are wired in the RTL). The scan flops are cut into
# one band per chain by height, with equal counts, so chains differ by one
# flop at most. A chain runs west through the lower half of its band and back
# east through the upper half, so it starts and ends near its ports on the
# east edge. Inside a band the flops of each clock and edge form their own
# run, with a lockup latch at each change, and the chain ends in a DLLx1
# lockup latch that drives its scan_out port.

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

# chains in the order of their scan_in ports from south to north
set ports_by_height [lmap index $pairs { list $index [lindex [stitch_center [dict get $scan_in $index]] 1] }]
set chain_order [lmap entry [lsort -integer -index 1 $ports_by_height] { lindex $entry 0 }]

# flops by height, with their clock domain, then cut into bands
set placed {}
foreach inst $flops {
    lassign [stitch_center $inst] x y
    lappend placed [list $inst $x $y [stitch_domain $inst]]
}
set placed [lsort -integer -index 2 $placed]
set base [expr {[llength $placed] / $chain_count}]
set extra [expr {[llength $placed] % $chain_count}]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chains by placement: chain, scan_in, scan_out, length, then the elements from scan_in on"
set start 0
set worst_hop 0.0
set latch_count 0
set band 0
set old_nets {}
foreach index $chain_order {
    set length [expr {$base + ($band < $extra ? 1 : 0)}]
    set members [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length
    incr band

    # one run a domain, the largest first; west along the lower half of the
    # run's flops, east along the upper half
    set domains {}
    foreach entry $members { dict lappend domains [lindex $entry 3] $entry }
    set runs [lsort -integer -decreasing -index 1 [lmap {domain entries} $domains { list $domain [llength $entries] }]]
    set chain {}
    foreach run $runs {
        set entries [dict get $domains [lindex $run 0]]
        set half [expr {[llength $entries] / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $entries 0 [expr {$half - 1}]]]
        set upper [lsort -integer -increasing -index 1 [lrange $entries $half end]]
        lappend chain {*}[lmap entry [concat $lower $upper] { list [lindex $entry 0] [lindex $run 0] }]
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

    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach name $elements { puts $report "  $name" }
}
close $report

# Tie cells and buffers that drove the scan_out ports before go with their
# nets, once nothing else reads them
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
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
    odb::dbNet_destroy $net
}

puts [format "scan stitch: %d flops in %d chains of %d to %d, %d lockup latches inside chains, longest hop %.1f um" \
    [llength $flops] $chain_count $base [expr {$base + ($extra ? 1 : 0)}] $latch_count $worst_hop]
if {$worst_hop > $max_hop_um} {
    puts [format "scan stitch: warning, a hop of %.1f um is over %.0f um" $worst_hop $max_hop_um]
}
