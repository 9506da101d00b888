# me_engine revision B: the deferring bank arbitration, as an ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]

error "eco.tcl: the revision B patch has not been written yet; the ECO cannot run"
