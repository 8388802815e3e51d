# Supply pins of the buffers that placement and repair added since the grid was built
global_connect

# Pin band guard
# The bands at the macros' pin edges lost their partial blockages before
# detailed placement. Hard blockages over their free sites keep the tree,
# the repairs and the ECO stage from adding cells there, while the cells
# placed there stay. flow/scripts/eco.tcl removes them ahead of the fillers.
source [file join [file dirname [info script]] .. .. scripts pin_band_density.tcl]
set guarded [vdec_bands::guard [ord::get_db_block]]
utl::info FLW 996 "$guarded pin band guard blockages over the bands' free sites"
vdec_bands::report [ord::get_db_block] $::env(REPORTS_DIR)/vdec_place_pin_bands.txt
