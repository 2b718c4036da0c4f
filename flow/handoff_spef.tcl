source [file join [file dirname [info script]] settings.tcl]

# Nominal parasitics of the final database, extracted by the open tool with the platform's rules and the via
# resistances of the technology LEF, as sign-off extracts them; every timing view reads them.
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
