set ::DCR_MODE shift
source [file join [file dirname [info script]] dcr.sdc]
