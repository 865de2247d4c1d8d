# Scan swap: every DFFHQNxN becomes the mux-D flop SDFHxN of the same Vt,
# and every falling-edge DFFLQNxN an SDFLxN

# The instance keeps its name and its CLK, D and QN nets, and its SE pin
# joins scan_en. SI stays open until the chains are stitched by placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Flops of other kinds have no scan twin and must not remain. Those with an
# asynchronous reset stay out of scan: the plan keeps only the reset
# synchronizers and the TAP's own registers so.
set left {}
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
        incr kept
    } elseif {[regexp {^(DFF|DHL)} $master_name]} {
        lappend left "[$inst getName] ($master_name)"
    }
}
if {[llength $left]} {
    error "scan swap: [llength $left] flops without a scan twin, such as [lindex $left 0]"
}
puts "scan swap: $swapped flops replaced by scan flops, $kept with an asynchronous reset left out"

# The timer drops every exception that named a replaced flop, and the flow
# writes its constraints from the timer next, so they are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
