# Timing views of the slow corner; the macros' views come last, since the first library sets the units
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
