# ECO EXTRACTION
read_db $::env(ECO_EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
