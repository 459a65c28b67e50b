# FAST CORNER
# setup.tcl has read the slow views. The fast views are read beside them, and each mode gets one scene a corner,
# so that repair sees hold at the fast corner and setup at the slow one.
set slow_libs [concat $::env(SLOW_STDCELL_LIB) $::env(SLOW_IO_LIB) $::env(SLOW_MACRO_LIBS)]
set fast_libs [concat $::env(FAST_STDCELL_LIB) $::env(FAST_IO_LIB) $::env(FAST_MACRO_LIBS)]
foreach lib $fast_libs {
  read_liberty $lib
}

proc define_corner_scenes {mode} {
  define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
}
