Run,Record,Commit,Level,Stage,WNS (ns),TNS (ns),Hold WNS (ns),Overflow,DRC,Cell area (um2)
01,01_first_synthesis.rst,6fa01d1,nvc_channel,synthesis,+0.217,0,n/a,n/a,n/a,"432,265 with SRAMs"
02,02_trial_placement.rst,e599475,nvc_channel,placement,+0.902,0,-0.602 (before the tree),n/a,n/a,"292,218"
02,02_trial_placement.rst,e599475,tinamou_nvc,placement,+0.511,0,-0.104 (before the tree),0.094 (placement),n/a,"726,731"
