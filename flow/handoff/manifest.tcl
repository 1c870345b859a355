# Run by tclsh: each level's manifest, every file of its hand-off folder with size and sha256,
# the commit of the checkout, the run named by HANDOFF_RUN, the folders that the level's files
# came from and sign-off's verdict on the build. A file that sign-off judged carries a mark, found
# by its sha256 among sign-off's inputs.
set handoff $::env(HANDOFF)
set levels {}
foreach sources $::env(HANDOFF_SOURCES) {
  lassign [split $sources :] level flow signoff own
  lappend levels $level
  set origin($level) [list "final files $flow" "sign-off $signoff" "own checks $own"]
}
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain --untracked-files=no]
set run [expr {$::env(HANDOFF_RUN) eq "" ? "not named (HANDOFF_RUN)" : $::env(HANDOFF_RUN)}]
set tools [lindex [split [exec openroad -version] \n] 0]

# the top's sign-off also judged the slice's abstract and models
set judged {}
foreach level $levels {
  set channel [open $handoff/$level/reports/signoff_report.json]
  set report($level) [read $channel]
  close $channel
  lappend judged {*}[regexp -all -inline {[0-9a-f]{64}} [lindex [regexp -inline {"inputs":\s*\{[^\}]*\}} $report($level)] 0]]
}

foreach level $levels {
  set folder $handoff/$level
  regexp {"verdict":\s*"([A-Z]+)"} $report($level) -> verdict
  regexp {"version":\s*"([^"]+)"} $report($level) -> version

  set files {}
  set waiting [list $folder]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    foreach path [lsort [glob -nocomplain -directory $current *]] {
      if {[file isdirectory $path]} {
        lappend waiting $path
      } elseif {[file tail $path] ne "manifest.txt"} {
        lappend files $path
      }
    }
  }

  set lines [list "$level hand-off" "" "commit $commit[expr {$changes eq "" ? "" : ", with uncommitted changes"}]" \
    "run $run" {*}$origin($level) "sign-off $version, verdict $verdict" "tools $tools" "" \
    [format "%-56s %12s  %-64s  %s" file bytes sha256 "judged by sign-off"]]
  foreach path [lsort $files] {
    set name [string range $path [string length $folder/] end]
    set sum [lindex [exec sha256sum $path] 0]
    lappend lines [format "%-56s %12d  %s  %s" $name [file size $path] $sum [expr {$sum in $judged ? "yes" : ""}]]
  }
  set channel [open $folder/manifest.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts "manifest: $folder/manifest.txt, [llength $files] files, commit $commit, run $run"
}
