# Timing libraries of the slow and fast corners

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIB_FILES_FF) {
  read_liberty -corner ff $lib
}
