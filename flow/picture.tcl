# Layout picture

read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
