# Timing views of both corners, from the clock tree on: setup binds at the slow one and hold at the fast one
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)
