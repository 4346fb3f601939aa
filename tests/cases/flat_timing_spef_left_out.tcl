# u_quadrant3 is timed without its parasitics, which the annotation check
# must refuse
if {![dict exists $spefs u_quadrant3]} {
    error "no SPEF for u_quadrant3 to leave out"
}
dict unset spefs u_quadrant3
