# EXTRACTION
# A routed database extracted in a session of its own: the session that reads the SPEF keeps the
# wires as the router left them, since extraction drops the router's patches from the database it
# runs on. EXTRACT_ODB names the database, EXTRACT_RULES the extraction rules (the kit's for the
# first closure, the variant's for the ECO) and EXTRACT_SPEF the output.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
