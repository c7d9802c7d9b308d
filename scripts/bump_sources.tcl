lassign $argv config first second
if {$config eq "" || $first eq ""} {
  puts stderr "usage: tclsh scripts/bump_sources.tcl CONFIG BUMPS_TOML | CONFIG WIDTH HEIGHT"
  exit 2
}

set block [list "# bump feed points from scripts/bump_sources.tcl"]

if {[file isfile $first]} {
  # the grid step's own list, as it placed the bumps
  set stream [open $first]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^sources\.(VDD|VSS) = (.*)$} $line -> net points]} {
      lappend block "sources.$net = $points"
    }
  }
  close $stream
} else {
  # Before the cluster has a floorplan, the planned die stands in. The bumps are centred on a 40 um grid, VDD where
  # column plus row is even, and each feeds its own M9 strap of a pair 3 um apart, at three points along it.
  set pitch 40.0
  set columns [expr {int(floor($first / $pitch))}]
  set rows [expr {int(floor($second / $pitch))}]
  set x0 [expr {($first - ($columns - 1) * $pitch) / 2.0}]
  set y0 [expr {($second - ($rows - 1) * $pitch) / 2.0}]
  foreach net {VDD VSS} side {-1.5 1.5} {
    set points {}
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        if {($i + $j) % 2 != ($net eq "VDD" ? 0 : 1)} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x0 + $i * $pitch + $side}] [expr {$y0 + $j * $pitch + $dy}]]
        }
      }
    }
    lappend block "sources.$net = \[[join $points {, }]\]"
  }
}

if {[llength $block] != 3} {
  puts stderr "bump_sources: no VDD and VSS points found"
  exit 1
}

# The configuration cannot read a generated file, so the points are written into it, from the block's first line to
# the next blank line.
set stream [open $config]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set start [lsearch -exact $lines [lindex $block 0]]
if {$start < 0} {
  puts stderr "bump_sources: $config has no line '[lindex $block 0]'"
  exit 1
}
set end [lsearch -start $start -exact $lines ""]
if {$end < 0} {
  set end [llength $lines]
}
set lines [lreplace $lines $start [expr {$end - 1}] {*}$block]

set stream [open $config w]
puts $stream [join $lines "\n"]
close $stream
puts "bump_sources: feed points written to $config"
