source flow/bwm_quadrant/setup.tcl

# A write pin lag far beyond what the tree gives, which the report must
# refuse at every lane table.
set table_write_lag_ps 500.0
