# Top level, scan shift, B0 stepping: the A0 constraints with the B0 margins

source [file join [file dirname [info script]] cxd_top.shift.sdc]
source [file join [file dirname [info script]] asap7_b0.sdc]
