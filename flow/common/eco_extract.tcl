set source [expr {[info exists ::env(ECO_EXTRACT_ODB)] ? $::env(ECO_EXTRACT_ODB) : "$::env(RESULTS_DIR)/5_3_fillcell.odb"}]
set spef [expr {[info exists ::env(ECO_EXTRACT_SPEF)] ? $::env(ECO_EXTRACT_SPEF) : "$::env(RESULTS_DIR)/5_4_eco_input.spef"}]
read_db $source
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
