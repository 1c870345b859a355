#!/usr/bin/env tclsh

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# one run of the compiled bench; true when it passed
proc simulate {image log plusargs} {
  catch {exec timeout 1800 vvp -n $image {*}$plusargs >& $log}
  set text [read_text $log]
  puts [join [lsearch -all -inline -regexp [split $text \n] {^(PASS|FAIL|ERROR)}] \n]
  return [expr {[regexp -line {^PASS } $text] && ![regexp -line {^(FAIL|ERROR)} $text]}]
}

array set option [list level top patch "" netlist "" phases 0 \
  watch {^(u_register_port\.|reg_ack_reg$|request_level_reg$|reg_rdata\[)} out build/dft/reset cells build/dft/sim/cells.v]
array set option $argv
set out $option(out)
file delete -force $out
file mkdir $out

# the top from its rtl or a gate netlist with rtl slices, or the slice from its netlist
if {$option(level) eq "slice"} {
  set bench slice_reset_x_tb
  set sources [list $option(netlist)]
} else {
  set bench reset_x_tb

  # patches are applied in order to a copy of the rtl, never to the checkout
  set root .
  if {$option(patch) ne ""} {
    set root $out/copy
    file mkdir $root
    file copy rtl $root/rtl
    foreach patch $option(patch) {
      if {[catch {exec patch -p1 -d $root --forward --reject-file=- < $patch} message]} {
        fail "patch $patch does not apply: $message"
      }
      puts "patched copy: $message"
    }
  }

  # sources in list order, each once, comments stripped
  set lists {rtl/slice_files.f rtl/top_files.f}
  if {$option(netlist) ne ""} {
    set lists {rtl/slice_files.f}
  }
  set sources {}
  foreach list $lists {
    foreach line [split [read_text $root/$list] \n] {
      regsub {(//|#).*} $line {} line
      set file $root/[string trim $line]
      if {$file ne "$root/" && $file ni $sources} {
        lappend sources $file
      }
    }
  }
  if {$option(netlist) ne ""} {
    lappend sources $option(netlist)
  }
}
lappend sources macros/fakeregfile_128x64.sv $option(cells) tests/scan/$bench.sv
foreach file $sources {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# Register front end watched in the phase runs: its flops in a netlist, or in
# the rtl its state, outputs and synchronizer stages.
set roots [list -s $bench]
if {$option(phases) > 0} {
  if {$option(level) ne "top"} {
    fail "phases need level top"
  }
  set watched {}
  if {$option(netlist) ne ""} {
    set pattern {^\s*(?:DFF|SDF)\w*\s+\\?(\S+)\s*\(([^;]*);}
    foreach {match name pins} [regexp -all -inline -lineanchor $pattern [read_text $option(netlist)]] {
      if {[regexp $option(watch) $name] && [regexp {\.(QN?)\(} $pins -> pin]} {
        lappend watched $name "reset_x_tb.dut.\\$name .$pin"
      }
    }
  } else {
    set port [read_text $root/rtl/top_register_port.sv]
    set names {}
    foreach name {state link holdoff request_level reg_ack reg_rdata} {
      if {[regexp "\\m$name\\s*(;|,|\\))" $port]} {
        lappend names $name
      }
    }
    foreach instance [regexp -all -inline {\mu_\w+(?=\s*\()} $port] {
      lappend names $instance.stage1 $instance.stage2
    }
    foreach name $names {
      lappend watched $name reset_x_tb.dut.u_register_port.$name
    }
  }
  if {[llength $watched] == 0} {
    fail "no register front end flops found to watch"
  }
  set groups {}
  foreach {name reference} $watched {
    regsub -all {\[\d+\]} $name {[*]} name
    if {$name ni $groups} {
      lappend groups $name
    }
  }
  puts "front end: [expr {[llength $watched] / 2}] registers watched, [join $groups {, }]"

  # Zero-delay gates settle reg_rdata some delta cycles after reg_ack, and the
  # bench reads the data in the step reg_ack rises, so it is shown reg_ack late.
  set late_block ""
  if {$option(netlist) ne ""} {
    set ack [lsearch -inline -regexp $watched {\\reg_ack_reg \.QN?$}]
    if {$ack eq ""} {
      fail "no reg_ack_reg flop in $option(netlist)"
    }
    if {[string match *.QN $ack]} {
      set ack "~$ack"
    }
    set late_block "  logic ack_late;

  assign #0.1 ack_late = $ack;

  initial begin
    force reset_x_tb.reg_ack = ack_late;
  end
"
  }

  set channel [open $out/reset_phase_check.sv w]
  puts $channel "// written by scripts/reset_x_sim.tcl
`timescale 1ns/1ps

module reset_phase_check;

  real phase;
  logic reg_clk;
  int checks;

  // register clock with its first rising edge at +phase, forced into the bench
  initial begin
    if (!\$value\$plusargs(\"phase=%f\", phase)) begin
      \$display(\"ERROR no +phase given\");
      \$finish;
    end
    checks = 0;
    reg_clk = 1'b0;
    force reset_x_tb.reg_clk = reg_clk;
    #(phase);
    forever begin
      reg_clk = ~reg_clk;
      #4;
    end
  end

  // the bench waits without limit for reg_ack to fall, which an unknown reg_ack never does
  initial begin
    #10000;
    \$display(\"ERROR the bench did not end within 10 us\");
    \$finish;
  end

$late_block
  // every watched register known from the end of the memory clear
  always @(negedge reg_clk) begin
    if (reset_x_tb.ready_cycle >= 0) begin
      checks++;"
  foreach {name reference} $watched {
    puts $channel "      if ((^$reference) === 1'bx) begin
        if (reset_x_tb.errors < 20) begin
          \$display(\"ERROR at %0t: $name %b\", \$time, $reference);
        end
        reset_x_tb.errors++;
      end"
  }
  puts $channel "    end
  end

  final begin
    if (checks == 0) begin
      \$display(\"ERROR the register front end was never checked\");
    end
  end

endmodule"
  close $channel
  lappend sources $out/reset_phase_check.sv
  lappend roots -s reset_phase_check
}

set image $out/$bench.vvp
if {[catch {exec iverilog -g2012 -o $image {*}$roots {*}$sources >& $out/compile.log}]} {
  puts [exec tail -20 $out/compile.log]
  fail "$bench does not compile, see $out/compile.log"
}

if {$option(phases) == 0} {
  set start [clock seconds]
  set passed [simulate $image $out/sim.log {}]
  puts "simulated in [expr {[clock seconds] - $start}] s, log $out/sim.log"
  if {!$passed} {
    fail "$bench: a control output is unknown after reset"
  }
  exit 0
}

# Core reset of four clk cycles from power-on, the register clock's edges at
# evenly spread offsets across its 8 ns period.
set failed {}
set start [clock seconds]
for {set index 0} {$index < $option(phases)} {incr index} {
  set phase [format %.3f [expr {($index + 0.5) * 8.0 / $option(phases)}]]
  puts "phase $phase ns:"
  if {![simulate $image $out/sim_$index.log [list +phase=$phase]]} {
    lappend failed $phase
  }
}
puts "simulated $option(phases) phases in [expr {[clock seconds] - $start}] s, logs $out/sim_*.log"
if {[llength $failed] > 0} {
  fail "$bench: the register front end is unknown or the ID read failed with the first reg_clk edge at $failed ns"
}
