# Nets of the cells near a cell (flow/colugo_fib/eco.tcl and flow/colugo_fib/eco_route.tcl); needs $block and
# $units.
set bucket [expr {5 * $units}]
set grid [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    dict lappend grid "$bx,[expr {[$box yMin] / $bucket}]" $inst
  }
}
proc neighbour_nets {inst reach} {
  set found {}
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y0 / $::bucket - 1}]} {$by <= $y1 / $::bucket} {incr by} {
      if {![dict exists $::grid "$bx,$by"]} {
        continue
      }
      foreach other [dict get $::grid "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend found $net
          }
        }
      }
    }
  }
  return $found
}
