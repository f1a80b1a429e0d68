# Scan shift constraints, fast grade
set grade fast
set mode shift
source [file join [file dirname [file dirname [info script]]] harmonic_analyzer.sdc]
