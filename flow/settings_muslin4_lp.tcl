source [file join [file dirname [info script]] settings_muslin4.tcl]
