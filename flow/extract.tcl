# extracted parasitics of a routed database, in a session of their own
# extract_parasitics drops the router's patches from the database in memory,
# so an ECO that routes again after extracting extracts a copy here.
set_thread_count $::env(EXTRACT_THREADS)
read_db $::env(EXTRACT_INPUT)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
