# ============================================================================
# abstract.tcl : LEF and Liberty views of a hardened block
# ============================================================================

# ABSTRACT_SOURCE names the stage database and VIEWS the folder. With CORNER
# set, the session writes the Liberty view of that corner alone, since
# several loaded corners give every view the slow clock-to-output. Without
# it, the session writes the LEF.

source flow/lib/common.tcl

set source $::env(ABSTRACT_SOURCE)
set views  $::env(VIEWS)
file mkdir $views

read_db $build/$source.odb

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  exit
}

set corner $::env(CORNER)
set clock_tree [regexp {^[456]_} $source]
set ::clock_tree_built $clock_tree
set ::block_views 1

# A routed block is extracted before the corner and the flow's layer RC are
# set, as for flat timing (scripts/extract_spef.tcl), and the SPEF read
# back. Extracted after them, the partition's clock tree read 134 ps at SS
# where flat timing and the sign-off's own extraction read over 200 ps, so
# the views of run 13 were optimistic.
set routed [regexp {^(5_2_|6_)} $source]
if {$routed} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  set spef $views/${design_name}_$corner.spef
  write_spef $spef
}
read_corners $corner
read_flow_sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $spef
  file delete $spef
} else {
  set_flow_rc
  estimate_parasitics -placement
}

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views/${design_name}_$corner.lib
