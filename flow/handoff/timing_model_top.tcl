# The top's timing model at one corner, from its written func constraints without the driving
# cells: a model counts a port's driving cell into its arcs, 25 ps on the clock port.
set ::env(READ) layout
source flow/handoff/session.tcl

set channel [open $::env(MODEL_SDC)]
set lines [split [read $channel] \n]
close $channel
set model_sdc $::env(HANDOFF)/work/[file tail $::env(MODEL_OUT)].sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
close $channel
read_sdc $model_sdc

set written $::env(HANDOFF)/work/[file rootname [file tail $::env(MODEL_OUT)]].written.lib
write_timing_model -library_name txc_top_$corner -cell_name txc_top $written

# write_timing_model picks each clock tree path's sink by its whole latency but writes the top's
# network latency alone, without the slice model's own clock tree path behind a slice's clock pin.
# At FF the maximum then fell below the minimum. Each path is set to the whole latency less the
# source latency, without derates, as the writer times it.
unset_timing_derate
set latencies {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    continue
  }
  set port [get_full_name [lindex $sources 0]]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set sense [expr {$from eq $to ? "positive_unate" : "negative_unate"}]
    }
    regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) source latency$} $line -> source_min source_max
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> min max]} {
      dict set latencies [list $port $sense $to min] [expr {$min - $source_min}]
      dict set latencies [list $port $sense $to max] [expr {$max - $source_max}]
    }
  }
}

set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel
set pin ""
set sense ""
set type ""
set edge ""
set figures {}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set sense ""
    set type ""
  }
  regexp {timing_sense : (\w+);} $line -> sense
  regexp {timing_type : (\w+);} $line -> type
  regexp {cell_(rise|fall)\(scalar\)} $line -> edge
  if {[regexp {^(min|max)_clock_tree_path$} $type -> side] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head value tail]} {
    set key [list $pin $sense $edge $side]
    if {![dict exists $latencies $key]} {
      puts "FAIL txc_top $corner: no clock latency for the $side clock tree path of $pin ($sense, $edge)"
      exit 1
    }
    set latency [dict get $latencies $key]
    dict set figures [lrange $key 0 2] $side [list $value $latency]
    set line $head[format %.5f $latency]$tail
  }
  lappend out $line
}
if {![dict size $figures]} {
  puts "FAIL txc_top $corner: the written model has no clock tree path"
  exit 1
}
dict for {key sides} $figures {
  lassign [dict get $sides min] written_min min
  lassign [dict get $sides max] written_max max
  puts [format "clock tree txc_top %s %s %s %s: min %.3f max %.3f ps, as written min %.3f max %.3f ps" \
    $corner {*}$key $min $max $written_min $written_max]
}

set channel [open $::env(MODEL_OUT).tmp w]
puts $channel [join $out \n]
close $channel
file rename -force $::env(MODEL_OUT).tmp $::env(MODEL_OUT)
