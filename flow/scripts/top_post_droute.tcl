# Top, after detailed routing: the open nets ahead of the stock stop

# The stock stage stops on an unrouted net without a count or a name, so
# both go into the log first.
source [file join [file dirname [info script]] open_nets.tcl]
if {$open_nets > 0} {
    design_is_routed -verbose
}
