# Port buffers after repair
#
# The placement stage puts a buffer on every port, but later timing repair
# may take one out, so that an input meets its logic, a synchronizer's first
# stage for one, with no buffer between.  Each input that no longer meets
# a single buffer gets one again, next to its port.  Clock ports are left
# to the tree.  An output whose driver is not a buffer stops the stage, since
# nothing here rebuilds one.

proc is_buffer_inst {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc restore_port_buffers {buffer_cell skip_ports} {
    set block [ord::get_db_block]
    set restored 0
    set bare_outputs {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $port in $skip_ports} {
            continue
        }
        set iterms [$net getITerms]
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $iterms] == 1 && [is_buffer_inst [[lindex $iterms 0] getInst]]} {
                continue
            }
            if {[llength $iterms] == 0} {
                continue
            }
            lassign [$bterm getFirstPinLocation] found x y
            set location {}
            if {$found} {
                set location [list -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
            }
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] {*}$location \
                -buffer_name port_buffer -net_name port_buffer_net
            incr restored
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            set drivers [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
            if {[llength $drivers] != 1 || ![is_buffer_inst [lindex $drivers 0]]} {
                lappend bare_outputs $port
            }
        }
    }
    puts "port_buffers_restored $restored"
    if {$bare_outputs ne {}} {
        error "port buffers: outputs without a buffer driver: [lrange $bare_outputs 0 9] ([llength $bare_outputs] in all)"
    }
}
