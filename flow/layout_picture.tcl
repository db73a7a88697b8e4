# LAYOUT PICTURE
# ODB is the database and PICTURE the PNG to write. The drawing runs inside gui::show, which needs
# QT_QPA_PLATFORM=offscreen on a machine without a display.
read_db $::env(ODB)
gui::show "source [file dirname [info script]]/layout_view.tcl" false
