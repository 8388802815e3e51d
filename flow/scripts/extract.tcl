# Extraction of a routed database into a SPEF, in a session of its own
#
#   VDEC_EXTRACT_ODB=... VDEC_EXTRACT_SPEF=... RCX_RULES=... openroad -exit flow/scripts/extract.tcl
#
# The extractor rewrites the wires' encoding as it goes, and the detailed
# router then stopped with DRT-1010 (a non-orthogonal wire) in the same
# session on a routed trial. The ECO stage therefore extracts in a child
# session and reads only the SPEF.

read_db $::env(VDEC_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VDEC_EXTRACT_SPEF)
