# Floorplan DEF, for the layout check and early sign-off

write_def $::env(RESULTS_DIR)/2_floorplan.def
