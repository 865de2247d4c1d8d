# Tahoma-TVP top: clocks, margins, ports and crossings, sourced by each mode's
# file after it sets mode (func, shift, capture, bist or flow)

source /opt/signoff/sdc.tcl

set core_period 680
set fabric_period 2500
set tck_period 20000
set shift_period 5000
set clock_ports [get_ports {core_clk fabric_clk jtag_tck}]
set functional [expr {$mode ne "shift"}]

# functional clocks
if {$functional} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
    create_clock -name tck -period $tck_period [get_ports jtag_tck]
}

# The chip drives all three clock ports from its shift clock during shift
if {$mode in {shift flow}} {
    create_clock -name shift_clk -period $shift_period -add $clock_ports
}

# The flow times every mode in one session. The tester drives the clock
# ports with the functional clocks or with the shift clock, never both.
if {$mode eq "flow"} {
    set_clock_groups -physically_exclusive -group {core_clk fabric_clk tck} -group shift_clk
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode settings
# The flow leaves scan_en and test mode free, so that placement and repair
# see the shift paths and the test-mode bypasses as well. The registers are
# held at their output pin (tie cells that the flow names after them have
# none), where QN carries the complement.
proc tvp_pin_value {pin value} {
    if {[string match */QN [get_full_name $pin]]} {
        return [expr {!$value}]
    }
    return $value
}
set test_mode_pin [get_pins u_tap.test_mode*/Q*]
set bist_active_pin [get_pins u_mbist.bist_active*/Q*]

if {$mode ne "flow"} {
    # scan enable, 1 only while shifting
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

    # TAP test-mode register, on in shift and capture
    set_case_analysis [tvp_pin_value $test_mode_pin [expr {$mode in {shift capture}}]] $test_mode_pin
}

if {$mode eq "bist"} {
    # BIST controller's active register, which hands the macros to the BIST muxes
    set_case_analysis [tvp_pin_value $bist_active_pin 1] $bist_active_pin
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has a typical view only, so it takes 10% in place of 5%
set macro_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set s_axis_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set s_axis_outputs [get_ports s_axis_tready]
set m_axis_inputs [get_ports m_axis_tready]
set m_axis_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set jtag_outputs [get_ports jtag_tdo]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set reset_ports [get_ports {core_rst_n fabric_rst_n}]

# input stream, output stream, AHB and TAP
# TRST is released by the chip's TAP controller in step with TMS, so it has
# TMS's budget and the TAP's release is timed as recovery and removal.
if {$functional} {
    set core_outside [at_mean_arrival core_clk]
    set_input_delay {*}$core_outside -max 306 $s_axis_inputs
    set_input_delay {*}$core_outside -min 0 $s_axis_inputs
    set_output_delay {*}$core_outside -max 306 $s_axis_outputs
    set_output_delay {*}$core_outside -min 0 $s_axis_outputs
    set_input_delay {*}$core_outside -max 272 $m_axis_inputs
    set_input_delay {*}$core_outside -min 0 $m_axis_inputs
    set_output_delay {*}$core_outside -max 272 $m_axis_outputs
    set_output_delay {*}$core_outside -min 0 $m_axis_outputs

    set fabric_outside [at_mean_arrival fabric_clk]
    set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
    set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
    set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
    set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

    set tck_outside [at_mean_arrival tck]
    set tap_budget 10000
    set_input_delay {*}$tck_outside -max $tap_budget $jtag_inputs
    set_input_delay {*}$tck_outside -min 0 $jtag_inputs
    set_output_delay {*}$tck_outside -max $tap_budget $jtag_outputs
    set_output_delay {*}$tck_outside -min 0 $jtag_outputs
}

# scan ports at 40% of the shift period, against shift_clk where it runs
# and against core_clk in the other modes. In shift mode every other port
# takes the same budget, since the functional clocks are off then.
set shift_budget [expr {0.40 * $shift_period}]
set scan_clock [expr {$mode in {shift flow} ? "shift_clk" : "core_clk"}]
set scan_outside [at_mean_arrival $scan_clock]
set_input_delay {*}$scan_outside -max $shift_budget $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs

# Every chain ends in a lockup latch that launches on the falling edge,
# and the north tiles' chains then cross up to 300 um of the spine to the
# pins. At 40% that leaves them 500 ps, so the scan outputs take 20%
# (1 ns), and the tester strobes them 4 ns after the rising edge.
set scan_out_budget [expr {0.20 * $shift_period}]
set_output_delay {*}$scan_outside -max $scan_out_budget $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs
if {$mode eq "shift"} {
    set other_inputs [concat $s_axis_inputs $m_axis_inputs $ahb_inputs $jtag_inputs [get_ports core_rst_n]]
    set other_outputs [concat $s_axis_outputs $m_axis_outputs $ahb_outputs $jtag_outputs]
    set_input_delay {*}$scan_outside -max $shift_budget $other_inputs
    set_input_delay {*}$scan_outside -min 0 $other_inputs
    set_output_delay {*}$scan_outside -max $shift_budget $other_outputs
    set_output_delay {*}$scan_outside -min 0 $other_outputs
}

# The flow repairs hold in one session for every mode, so it also sees the
# functional outputs' hold against shift_clk, added to their functional
# budgets. While shifting, the fabric registers that drive the AHB read
# data are clocked about 100 ps ahead of shift_clk's mean arrival, and
# without this their outputs missed hold by 19.6 ps at the fast corner
# (top-route-5). Only the minimum is added, since the functional maximum
# is the tighter one.
if {$mode eq "flow"} {
    set other_outputs [concat $s_axis_outputs $m_axis_outputs $ahb_outputs $jtag_outputs]
    set_output_delay {*}$scan_outside -min 0 -add_delay $other_outputs
}

# Outside shift the tester holds scan_in still and reads no scan output.
# The top's own flops see scan_en at 0 by case analysis, but the tiles'
# timing views do not, so the paths into their scan pins keep only a bound
# of one shift period.
if {$mode in {func capture bist}} {
    set scan_data_inputs [get_ports scan_in*]
    set_max_delay $shift_period -ignore_clock_latency -from $scan_data_inputs
    set_false_path -hold -from $scan_data_inputs ;# held still while the functional clocks run
    set_false_path -to $scan_outputs ;# read only while shifting
}

# core and fabric resets
# The chip's reset controller asserts and releases core_rst_n on a core_clk
# edge, and the reset gates s_axis_tready and m_axis_tvalid at the ports,
# so those two paths are timed as stream I/O. The controller sits in the
# display core's part of the chip with the warper, so the reset takes the
# warper's 272 ps. Inside the top that leaves 82 ps to s_axis_tready and
# 116 ps to m_axis_tvalid.
set core_reset [get_ports core_rst_n]
set core_reset_budget 272
if {$functional} {
    set_input_delay {*}$core_outside -max $core_reset_budget $core_reset
    set_input_delay {*}$core_outside -min 0 $core_reset
}

# Every domain releases both resets through its own synchronizer, and the
# fabric and TAP domains see the core reset's assertion at any instant.
# The bounds keep the paths to registers within one period of the fastest
# clock inside the top.
set reset_bound [expr {$functional ? $core_period : $shift_period}]
set register_inputs [concat [all_registers -data_pins] [all_registers -async_pins]]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports fabric_rst_n] -to $register_inputs
set_false_path -hold -from [get_ports fabric_rst_n] ;# an asynchronous assertion has no hold relation

# A bound counts from the port's arrival, which the input delay puts after
# the clock's mean arrival at the registers, so the core reset's bound adds
# its budget and that arrival (the latest corner's in a session of several).
set core_reset_clock [expr {$functional ? "core_clk" : "shift_clk"}]
if {[catch {mean_clock_arrival $core_reset_clock} core_reset_arrival]} {
    set core_reset_arrival [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) {mean_clock_arrival $core_reset_clock $corner}]]
}
set core_reset_bound [expr {$reset_bound + ($functional ? $core_reset_budget : $shift_budget) + $core_reset_arrival}]
set_max_delay $core_reset_bound -ignore_clock_latency -from $core_reset -to $register_inputs
set_false_path -hold -from $core_reset -to $register_inputs ;# synchronized in every domain

# A synchronizer that the reset clears passes the assertion on at once, and
# what it drives is then held in reset too. The flow times through clear
# arcs, which sign-off leaves out, so only the flow cuts those paths.
if {$mode eq "flow"} {
    set reset_sync_outputs [get_pins -of_objects [get_cells *.stage?_n*] -filter "direction == output"]
    set_false_path -from $reset_ports -through $reset_sync_outputs
}

# clock crossings
# Every crossing has the core domain on one side. A synchronizer's first
# stage and the payload of a four-phase handshake are bounded by one core
# period, which keeps the bits of a word together and leaves the second
# stage its settling time. The payloads are stable while their request is
# up, and the far side samples them only after synchronizing it.
if {$functional} {
    set sync_first [get_pins -filter "full_name !~ *stage1_n*" *.stage1*/D]
    set_max_delay $core_period -ignore_clock_latency -to $sync_first
    set_false_path -hold -to $sync_first ;# the synchronizer takes any arrival

    # configuration payload, fabric to core
    set cfg_payload [get_cells u_ahb_regs.cfg_*]
    set_max_delay $core_period -ignore_clock_latency -from $cfg_payload -to [get_clocks core_clk]
    set_false_path -hold -from $cfg_payload -to [get_clocks core_clk] ;# stable while offered

    # status payload, core to fabric
    set status_payload [get_cells u_ahb_regs.*.snap_*]
    set_max_delay $core_period -ignore_clock_latency -from $status_payload -to [get_clocks fabric_clk]
    set_false_path -hold -from $status_payload -to [get_clocks fabric_clk] ;# stable while requested

    # BIST fail bits, core to tck, captured once the synchronized done is seen
    set bist_payload [get_cells u_mbist.bist_fail*]
    set_max_delay $core_period -ignore_clock_latency -from $bist_payload -to [get_clocks tck]
    set_false_path -hold -from $bist_payload -to [get_clocks tck] ;# stable while done is high

    # TRST also resets the core's end of the BIST handshake through the
    # core's own synchronizer. The bound adds one core period to the port's
    # budget on tck.
    set trst_bound [expr {$tap_budget + $core_period}]
    set_max_delay $trst_bound -ignore_clock_latency -from [get_ports jtag_trst_n] -to [get_clocks core_clk]
    set_false_path -hold -from [get_ports jtag_trst_n] -to [get_clocks core_clk] ;# resynchronized in the core
}

# While shifting, scan_en selects SI at every flop that has a scan input,
# so nothing on those flops' D pins is captured. The Liberty states it with
# conditional checks on D, which the timer does not apply, and all clocks
# are one then, so the functional crossings would be held to shift_clk's
# skew (a synchronizer's first stage missed by 218 ps). The exception takes
# the D pins of cells with an SI pin only. Flops without one (the TAP's
# state and instruction registers, the reset synchronizers) capture D at
# every shift edge and stay timed, and so do the lockup latches and the
# paths from the ports.
if {$mode eq "shift"} {
    set scan_cells [get_cells -of_objects [get_pins -quiet */SI]]
    set scan_d_pins [get_pins -of_objects $scan_cells -filter "lib_pin_name == D"]
    set_false_path -hold -from [all_registers] -to $scan_d_pins ;# SI is captured while shifting
}

# Where a chain changes clock domain, the scan flop after the lockup latch
# takes its SI from another functional clock. The data there moves only
# while shifting, which shift_clk times; in the other modes, and in the
# flow, the crossing is bounded by a shift period like any other.
if {$mode ne "shift"} {
    set functional_clocks {core_clk fabric_clk tck}
    set domain_of {}
    foreach clock $functional_clocks {
        foreach cell [all_registers -clock [get_clocks $clock]] {
            dict set domain_of [get_full_name $cell] $clock
        }
    }
    set scan_data_pins {}
    foreach pin [get_pins -quiet */SI] {
        set cell [file dirname [get_full_name $pin]]
        if {[dict exists $domain_of $cell]} {
            dict lappend scan_data_pins [dict get $domain_of $cell] $pin
        }
    }
    dict for {clock pins} $scan_data_pins {
        set others [get_clocks [lsearch -all -inline -not -exact $functional_clocks $clock]]
        set_max_delay $shift_period -ignore_clock_latency -from $others -to $pins
        set_false_path -hold -from $others -to $pins ;# shift data, still while the functional clocks run
    }
}

# Test mode changes only through the TAP while the core is idle, and the
# sign-off modes hold it by case analysis. The flow bounds its paths to
# the registers of every domain.
if {$mode eq "flow"} {
    set test_mode_cell [get_cells -of_objects $test_mode_pin]
    set_max_delay $core_period -ignore_clock_latency -from $test_mode_cell -to $register_inputs
    set_false_path -hold -from $test_mode_cell -to $register_inputs ;# static while the clocks run
}

# tile ports
# Until the tile has timing views, its data ports are bounded here at the
# top side's 35% of the period, counted from the launching register's clock
# pin. The tile's own constraints hold the other 65%. Its scan ports are
# timed with its views.
set tile_views [get_lib_cells -quiet */tvp_fill_tile]
if {$functional && [llength $tile_views] == 0} {
    set tile_budget [expr {0.35 * $core_period}]
    set tile_data_inputs {}
    foreach pin [get_pins -quiet -filter "direction == input" g_tile*u_tile/*] {
        if {![regexp {/(core_clk|scan_.*)$} [get_full_name $pin]]} {
            lappend tile_data_inputs $pin
        }
    }
    set tile_outputs {}
    foreach pin [get_pins -quiet -filter "direction == output" g_tile*u_tile/*] {
        if {![regexp {/scan_.*$} [get_full_name $pin]]} {
            lappend tile_outputs $pin
        }
    }
    if {[llength $tile_data_inputs]} {
        # top register to tile input
        set_max_delay $tile_budget -ignore_clock_latency -to $tile_data_inputs
    }
    if {[llength $tile_outputs]} {
        # tile output to top register
        set_max_delay $tile_budget -ignore_clock_latency -from $tile_outputs
    }
}
