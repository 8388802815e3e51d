# Extraction of a routed database into a SPEF, in a session of its own
#
#   VDEC_EXTRACT_ODB=... VDEC_EXTRACT_SPEF=... VDEC_EXTRACT_RULES=... openroad -exit flow/scripts/extract.tcl
#
# VDEC_EXTRACT_RULES names the extraction rules (default: the platform's
# RCX_RULES). The ECO stage extracts the slow corner with the kit's
# maximum rules and the fast corner with its minimum rules, as sign-off
# does (its timing section: slow with max RC, fast with min RC).
#
# The extractor rewrites the wires' encoding as it goes, and the detailed
# router then stopped with DRT-1010 (a non-orthogonal wire) in the same
# session on a routed trial. The ECO stage therefore extracts in a child
# session and reads only the SPEF.

read_db $::env(VDEC_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
set rules $::env(RCX_RULES)
if { [info exists ::env(VDEC_EXTRACT_RULES)] && $::env(VDEC_EXTRACT_RULES) ne "" } {
  set rules $::env(VDEC_EXTRACT_RULES)
}
extract_parasitics -ext_model_file $rules
write_spef $::env(VDEC_EXTRACT_SPEF)
