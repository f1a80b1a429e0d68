# Layout and synthesis constraints
# The layout is built against the fast grade, whose periods bound both.
set grade fast
set mode flow
source [file join [file dirname [info script]] harmonic_analyzer.sdc]
