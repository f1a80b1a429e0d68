# Functional mode constraints
set mode func
source [file join [file dirname [info script]] harmonic_analyzer.sdc]
