set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_ODB)

# CUT RESISTANCE
# The database's cut layers carry no resistance. They get the platform's via
# values (setRC.tcl, in ohms per cut), V9 that of V8, as sign-off's own
# extraction sets them.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# ASAP7 ships one set of extraction rules, so the SS (max RC) and FF (min RC)
# parasitics are the same file. The database is never written back, because
# extract_parasitics drops the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
