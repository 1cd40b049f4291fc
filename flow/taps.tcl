# TAPS
# Rows are cut around every macro and block with its halo, and each row piece gets a tap
# at both ends.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $bank_halo 0] -halo_width_y [lindex $bank_halo 1]
