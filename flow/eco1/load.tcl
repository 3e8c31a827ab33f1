# Interface: source after the settings with corners set; read_eco_design PATH SPEF reads a database, its parasitics at every corner, and then the constraints, so that the port budgets count from the register that sign-off picks on the extracted wires.
source flow/common/load.tcl
source flow/ldpc_cluster/macros.tcl

proc read_eco_design {database spef} {
  read_db $database
  set_dont_use $::dont_use_cells
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $::constraints
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
