# Channel partition, func mode

set nvc_mode func
source [file join [file dirname [info script]] nvc_channel.sdc]
