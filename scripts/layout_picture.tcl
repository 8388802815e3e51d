# Picture of a placed or routed database: cells and pins, no power grid
# Usage: QT_QPA_PLATFORM=offscreen VDEC_ODB=path VDEC_PICTURE=path [VDEC_PICTURE_WIRES=1] openroad -no_splash -exit scripts/layout_picture.tcl
read_db $::env(VDEC_ODB)
set picture_script [file normalize [file join [file dirname [info script]] layout_picture_view.tcl]]
gui::show "source $picture_script" false
