# Channel partition, capture mode

set nvc_mode capture
source [file join [file dirname [info script]] nvc_channel.sdc]
