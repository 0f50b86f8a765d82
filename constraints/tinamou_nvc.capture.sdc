# Top level, capture mode

set nvc_mode capture
source [file join [file dirname [info script]] tinamou_nvc.sdc]
