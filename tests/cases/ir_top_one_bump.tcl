# The grid is fed from the first bump of the array alone, which the IR
# check must refuse (exit 1): all of the top's current then comes through
# one pad in a corner of the die.
set sources $out/$net.sources.csv
set channel [open $sources]
set first [lindex [split [read $channel] \n] 0]
close $channel
if {$first eq ""} {
    error "no source in $sources to keep"
}
set channel [open $sources w]
puts $channel $first
close $channel
puts "ir_top_one_bump kept $first"
