# ============================================================================
# final.tcl : antenna report, final database, DEF and netlist
# ============================================================================

source flow/lib/common.tcl

read_db $build/5_3_route_eco.odb

check_antennas -report_file $build/reports/6_final.antenna.rpt

# Fill cells carry no logic, so the netlist leaves them out
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog -remove_cells [lmap vt $vt_flavors {string cat FILLER*_ASAP7_75t_ $vt}] $build/6_final.v
