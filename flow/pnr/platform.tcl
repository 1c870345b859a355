# Four threads unless the stage pins another count in FLOW_THREADS: the back ends of both levels take
# twelve, and a stage repeats exactly only at the count it ran with.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
suppress_message STA 1212

# the RVT fast views carry XOR arcs that the slow views lack, and the memory view serves both corners
suppress_message STA 1111
suppress_message STA 1140

# file lists shared with synthesis
source flow/common/platform.tcl
set platform $platform_dir
set design $::env(DESIGN)
set slice_view_dir $::env(SLICE_VIEWS)

# technology and cells, unless a database brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  if {$design eq "txc_top"} {
    read_lef $slice_view_dir/txc_slice.lef
  }
}

# timing views, slow and fast; a view writer loads one corner alone, or the fast view would
# take the slow corner's clock-to-output
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER) [dict get {slow SS typical TT fast FF} $::env(CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner suffix} $corners {
  foreach lib $liberty($suffix) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_liberty
  if {$design eq "txc_top"} {
    read_liberty -corner $corner $slice_view_dir/txc_slice_$corner.lib
  }
}
