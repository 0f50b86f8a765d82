# Channel partition, shift mode

set nvc_mode shift
source [file join [file dirname [info script]] nvc_channel.sdc]
