# Tap and end cap cells

source flow/stage_setup.tcl
open_stage 2_3_pins

# Insert well taps and end caps with the platform's tap cell
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
    -row_min_width $::env(ROW_MIN_WIDTH)

save_stage 2_4_taps
