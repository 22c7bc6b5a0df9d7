# Liberty for the slow and fast corners
define_corners slow fast

set slow_libs [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set fast_libs [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
if {[info exists ::env(PARTITION_SLOW_LIB)]} {
  lappend slow_libs $::env(PARTITION_SLOW_LIB)
  lappend fast_libs $::env(PARTITION_FAST_LIB)
}

foreach lib $slow_libs {
  read_liberty -corner slow $lib
}

foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
