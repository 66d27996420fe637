foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACT_CUTS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
