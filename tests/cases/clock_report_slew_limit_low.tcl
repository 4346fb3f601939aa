source flow/levin_bwm/setup.tcl

# A clock slew limit far below what any tree gives, which the report must
# refuse at every clock pin.
set clock_slew_limit_ps 20.0
