set ::sdc_mode shift
source [file join [file dirname [info script]] func.sdc]
unset ::sdc_mode
