# extraction of one corner, in a session of its own
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(HANDOFF_CORNER)

# The platform's rules hold one model (index 0), which every corner takes, so on ASAP7 the three
# corners' parasitics are the same and equal the flow's 6_final.spef.
define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
