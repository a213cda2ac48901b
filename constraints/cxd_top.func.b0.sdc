# Top level, functional mode, B0 stepping: the A0 constraints with the B0 margins

source [file join [file dirname [info script]] cxd_top.func.sdc]
source [file join [file dirname [info script]] asap7_b0.sdc]
