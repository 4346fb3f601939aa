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

# kit, SRAM and block LEFs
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

# kit and SRAM Liberty of one corner
# The kit's folder (SS, TT or FF) is given apart from the timer's corner name.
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
