# Tap and end cells

# Rows are cut by the macro keep-out (1.08 um, four rows or twenty sites)
# round every macro, which keeps cells off the macro pins. Pieces of row
# under 2.16 um are dropped, which empties the narrow gaps between the
# backs of macros. Taps stand 25 um apart, inside the kit's 30 um reach
# from any cell along its wells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 2.16
