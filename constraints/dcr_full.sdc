set ::DCR_MODE full
source [file join [file dirname [info script]] dcr.sdc]
