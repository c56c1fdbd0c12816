set ::DCR_MODE half
source [file join [file dirname [info script]] dcr.sdc]
