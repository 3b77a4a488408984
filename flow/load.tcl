set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# one corner unless the stage asks for more, as repair after the tree does
set corners SS
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [concat [kit_libs $corner $vts] $macro_libs]
  foreach pattern $block_libs {
    lappend libs [format $pattern $corner]
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
