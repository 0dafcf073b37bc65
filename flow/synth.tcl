# SYNTHESIS
# The stock script, run with SYNTH_HIERARCHICAL, maps each large module in a
# pass of its own, so that ABC keeps the prefix adders of the lanes, the
# window and the merge as trees. Flat, it rebuilt them as carry chains (the
# flat and hierarchical comparison in runs/).
source $::env(SCRIPTS_DIR)/synth.tcl

# The mapped modules are then flattened here, so that the netlist carries the
# same dotted instance names as a flat run ("u_window.x$_DFF_P_"), which the
# constraints, the crossing list and the floorplan scripts use.
setattr -mod -unset keep_hierarchy
hierarchy -top $::env(DESIGN_NAME)
flatten -noscopeinfo
opt_clean -purge
splitnets
tee -o $::env(REPORTS_DIR)/synth_stat_flat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
