# Extraction of the routed database for the ECO, in a session of its own:
# extract_parasitics drops the router's patch shapes from the wires, so
# this session writes no database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The first pass extracts the router's database, the second the patched one
set pass $::env(TCC_ECO_PASS)
read_db $::env(RESULTS_DIR)/[expr {$pass == 1 ? "5_3_fillcell.odb" : "5_4_eco_patched.odb"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[expr {$pass == 1 ? "5_4_eco_before.spef" : "5_5_eco_after.spef"}]
