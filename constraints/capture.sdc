# Scan capture constraints
set mode capture
source [file join [file dirname [info script]] harmonic_analyzer.sdc]
