# ============================================================================
# extract_spef.tcl : parasitics of one routed level
# ============================================================================

# Usage: openroad -no_init -exit scripts/extract_spef.tcl, with LAYOUT (a
# final .odb) and SPEF in the environment.

set layout $::env(LAYOUT)
set spef   $::env(SPEF)

if {![file readable $layout]} {
  puts [format "%-24s FAIL %s" spef "$layout is missing"]
  exit 1
}

read_db $layout
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef.new
file rename -force $spef.new $spef
