# Layout and synthesis constraints
set mode flow
source [file join [file dirname [info script]] harmonic_analyzer.sdc]
