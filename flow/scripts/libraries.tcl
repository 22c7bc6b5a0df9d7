# Liberty for the slow and fast corners
define_corners slow fast

set macro_libs $::env(ADDITIONAL_LIBS)
if {[info exists ::env(PARTITION_LIB)]} {
  lappend macro_libs $::env(PARTITION_LIB)
}

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $macro_libs] {
  read_liberty -corner slow $lib
}

foreach lib [concat $::env(BC_NLDM_LIB_FILES) $macro_libs] {
  read_liberty -corner fast $lib
}
