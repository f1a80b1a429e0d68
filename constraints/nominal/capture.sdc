# Scan capture constraints, nominal grade
set grade nominal
set mode capture
source [file join [file dirname [file dirname [info script]]] harmonic_analyzer.sdc]
