# parasitics of one level's final database
read_db $::env(VIEWS_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
