# Run by tclsh: the clock tree paths of each Liberty model in MODELS. A clock pin that has them
# needs a minimum and a maximum on each edge, and the minimum may not lie above the maximum.
set failed 0
foreach model $::env(MODELS) {
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set name [file rootname [file tail $model]]

  set pin ""
  set type ""
  set edge ""
  set paths {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    regexp {timing_type : (\w+);} $line -> type
    regexp {cell_(rise|fall)\(scalar\)} $line -> edge
    if {[regexp {^(min|max)_clock_tree_path$} $type -> side] && [regexp {values\("([^"]*)"\)} $line -> value]} {
      dict lappend paths $pin $edge,$side $value
    }
  }

  dict for {pin values} $paths {
    set figures {}
    foreach edge {rise fall} {
      if {![dict exists $values $edge,min] || ![dict exists $values $edge,max]} {
        puts "FAIL $name $pin: no minimum and maximum clock tree path on the $edge edge"
        set failed 1
        continue
      }
      set min [tcl::mathfunc::min {*}[dict get $values $edge,min]]
      set max [tcl::mathfunc::max {*}[dict get $values $edge,max]]
      lappend figures [format "%s %.3f to %.3f ps" $edge $min $max]
      if {$min > $max} {
        puts [format "FAIL %s %s: the %s edge's minimum clock tree path, %.3f ps, lies above its maximum, %.3f ps" \
          $name $pin $edge $min $max]
        set failed 1
      }
    }
    puts "clock tree $name $pin: [join $figures {, }]"
  }
}
exit $failed
