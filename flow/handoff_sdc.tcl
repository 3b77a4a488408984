source flow/load.tcl
read_db $out_dir/final.odb
read_spef $out_dir/reports/final_SS.spef
file mkdir $::env(HANDOFF_DIR)

# one resolved SDC a mode, with the port budgets counted from the built tree
set ::clock_tree_built 1
foreach mode {func mbist shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
}
