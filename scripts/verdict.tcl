# Shared by the project's own checks.  Each figure prints as "key value" and
# each miss as "FAIL key"; finish_check ends the script with exit 1 when a
# miss was found and 0 otherwise.  A check runs its body under catch and
# ends with exit 2 on an error, so that a check that cannot run never passes.

set failures {}

proc figure {key value} {
    puts "$key $value"
}

proc require {key condition} {
    global failures
    if {!$condition} {
        puts "FAIL $key"
        lappend failures $key
    }
}

proc ps {value} {
    format %.1f $value
}

proc finish_check {name} {
    global failures
    if {[llength $failures]} {
        puts "$name FAIL [join $failures { }]"
        exit 1
    }
    puts "$name PASS"
    exit 0
}

# The kit's technology and cell LEFs, then each SRAM's, then the given LEFs
# of hardened blocks.
proc read_kit_lefs {kit macros {block_lefs {}}} {
    read_lef $kit/lef/asap7_tech.lef
    foreach flavor {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${flavor}.lef
    }
    foreach macro $macros {
        read_lef $kit/lef/$macro.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
}

# The kit's cell Liberty of one corner (folder SS, TT or FF) and each SRAM's
# view, under the timer's corner name.
proc read_kit_liberty {kit corner folder macros} {
    foreach flavor {L R SL} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner $kit/lib/$folder/asap7sc7p5t_${family}_${flavor}VT_${folder}.lib
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $kit/lib/$macro.lib
    }
}
