# Scan shift constraints
set mode shift
source [file join [file dirname [info script]] harmonic_analyzer.sdc]
