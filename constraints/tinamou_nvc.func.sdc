# Top level, func mode

set nvc_mode func
source [file join [file dirname [info script]] tinamou_nvc.sdc]
