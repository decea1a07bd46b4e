# The router's own extraction of a routed database, as the change orders
# used it before release 1.2, written to EXTRACT_SPEF. It serves only as the
# "before" of the extraction agreement (make extraction-agreement-before).
source flow/settings.tcl
read_db $::env(EXTRACT_DB)
source flow/kit.tcl
source flow/extract.tcl
extract_routed $::env(EXTRACT_SPEF)
