# ============================================================================
# top.tcl : hardened block views and sessions of a top level
# ============================================================================

source flow/lib/common.tcl

# BLOCK_VIEWS holds each hardened block's LEF and one Liberty a corner
set view_folder $::env(BLOCK_VIEWS)

proc block_lef {} {
  global view_folder hard_blocks
  return [lmap block $hard_blocks {file join $view_folder $block.lef}]
}

proc read_top_corners {corners} {
  global view_folder hard_blocks
  read_corners $corners
  foreach corner $corners {
    foreach block $hard_blocks {
      read_liberty -corner $corner [file join $view_folder ${block}_$corner.lib]
    }
  }
}

# The wrappers' kit cells are named by the constraints, so no repair may
# resize, buffer away or rename them
proc protect_fixed_cells {} {
  global fixed_cells
  foreach cell $fixed_cells {
    set_dont_touch [get_cells *.$cell]
  }
  # Nets into held cells that repair must leave alone, where a level names them
  if {[info exists ::fixed_nets]} {
    foreach net $::fixed_nets {
      set_dont_touch [get_nets $net]
    }
  }
}

# The wrappers' cells had their supplies connected with the grid, before
# they were protected, so the supply connection's warning that it skips
# them says nothing new
proc save_top_stage {name} {
  suppress_message ODB 383
  save_stage $name
  unsuppress_message ODB 383
}

proc load_top_stage {database corners} {
  global dont_use_cells
  read_db $database
  read_top_corners $corners
  read_flow_sdc
  set_flow_rc
  set_dont_use $dont_use_cells
  protect_fixed_cells
}
