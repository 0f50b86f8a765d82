# Functional constraints without axil_clk

source [file join [file dirname [info script]] .. .. constraints tinamou_nvc.func.sdc]
delete_clock [get_clocks axil_clk]
