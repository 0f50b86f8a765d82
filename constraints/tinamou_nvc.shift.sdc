# Top level, shift mode

set nvc_mode shift
source [file join [file dirname [info script]] tinamou_nvc.sdc]
