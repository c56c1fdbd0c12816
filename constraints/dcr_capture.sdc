set ::DCR_MODE capture
source [file join [file dirname [info script]] dcr.sdc]
