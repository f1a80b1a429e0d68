# Scan shift constraints, nominal grade
set grade nominal
set mode shift
source [file join [file dirname [file dirname [info script]]] harmonic_analyzer.sdc]
