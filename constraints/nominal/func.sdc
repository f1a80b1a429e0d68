# Functional mode constraints, nominal grade
set grade nominal
set mode func
source [file join [file dirname [file dirname [info script]]] harmonic_analyzer.sdc]
