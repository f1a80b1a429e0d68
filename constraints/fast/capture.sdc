# Scan capture constraints, fast grade
set grade fast
set mode capture
source [file join [file dirname [file dirname [info script]]] harmonic_analyzer.sdc]
