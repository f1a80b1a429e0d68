# Functional mode constraints, fast grade
set grade fast
set mode func
source [file join [file dirname [file dirname [info script]]] harmonic_analyzer.sdc]
