# Corner scaling of the extracted capacitance for the hand-off views and the SDF, as in the ECO stages
source $::env(FLOW_DIR)/eco_round.tcl

# The typical corner keeps the nominal extraction, as sign-off times it.
set capacitance_scale(typical) 1.00

# Extracts the wires, then writes and reads this session's one corner with its capacitance scaled, as spef_CORNER.spef
# beside the nominal file, which is deleted.
proc extract_corner_spef {spef corner} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_scaled_spef $spef [list $corner]
  file delete $spef
  return [file rootname $spef]_$corner.spef
}
