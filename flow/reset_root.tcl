# output net of a reset synchronizer's bypass mux, through any buffers that repair put before it
proc reset_root_net {block sync} {
  set net [$block findNet $sync.released]
  if {$net eq "NULL"} { error "reset tree: no net $sync.released" }
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_mux2_} $master]} { return [[[$iterm getInst] findITerm X] getNet] }
      if {[regexp {^sg13g2_buf_} $master]} { set next [[[$iterm getInst] findITerm X] getNet] }
    }
    if {$next eq ""} { break }
    set net $next
  }
  error "reset tree: no bypass mux behind $sync"
}
