# Shift-mode reset bypass without the consensus term
#
# Each reset reaches its registers through a bypass mux, scan_mode ? raw
# reset : synchronized reset.  Synthesis maps such a mux to an AO222 or
# OA222 whose third term joins the two data inputs (the consensus term of a
# mux: A1 and B1 carry the select and its complement, C1 and C2 the data).
# With scan_mode at 0 that term changes no value, but it is a structural way
# from the raw reset to every register that the reset reaches, which a
# crossing check traces as an unsynchronized reset.  Each such cell whose
# select is scan_mode and one of whose data inputs comes from a reset port
# is replaced by the AO22 or OA22 of the same drive and threshold flavour,
# which is the same function without the third term.  A reset port with no
# such cell, or a cell left over, stops the stage.

proc net_of_iterm {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Nets equal to the given net or its complement through chains of buffers
# and inverters, up to the given depth.
proc buffered_nets {net depth} {
    set found [list $net]
    set frontier [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    continue
                }
                set out [net_of_iterm $inst Y]
                if {$out ne "NULL" && $out ni $found} {
                    lappend found $out
                    lappend next $out
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc drop_bypass_consensus {select_port reset_ports} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set select_nets [buffered_nets [[$block findBTerm $select_port] getNet] 2]
    set reset_nets {}
    foreach port $reset_ports {
        dict set reset_nets $port [buffered_nets [[$block findBTerm $port] getNet] 2]
    }

    set replaced {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(AO|OA)222(x[0-9p]+_ASAP7_75t_[A-Z]+)$} $master_name -> kind tail]} {
            continue
        }
        foreach pin {A1 A2 B1 B2 C1 C2 Y} {
            set n($pin) [net_of_iterm $inst $pin]
        }
        set data [lsort [list $n(A2) $n(B2)]]
        if {[lsort [list $n(C1) $n(C2)]] ne $data} {
            continue
        }
        if {$n(A1) ni $select_nets || $n(B1) ni $select_nets} {
            continue
        }
        set from_reset {}
        dict for {port nets} $reset_nets {
            if {$n(A2) in $nets || $n(B2) in $nets} {
                lappend from_reset $port
            }
        }
        if {$from_reset eq {}} {
            continue
        }
        set new_master [$db findMaster ${kind}22${tail}]
        if {$new_master eq "NULL"} {
            error "reset bypass: no cell ${kind}22${tail} for $master_name"
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $new_master $name]
        foreach pin {A1 A2 B1 B2 Y} {
            [$new findITerm $pin] connect $n($pin)
        }
        $new setDoNotTouch 1
        puts "reset bypass: $name $master_name -> ${kind}22${tail} ([join $from_reset {, }])"
        lappend replaced {*}$from_reset
    }
    foreach port $reset_ports {
        if {$port ni $replaced} {
            error "reset bypass: no bypass cell found for $port"
        }
    }
    puts "reset_bypass_cells_replaced [llength $replaced]"
}
