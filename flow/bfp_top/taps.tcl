# taps every 25 um in a checkerboard keep each cell within the 30 um rule along both of its wells,
# in the spine, the channels and the margins
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1 -halo_width_y 1
