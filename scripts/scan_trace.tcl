set clock_roots [dict create]

# clock port behind a clock pin, through clock buffers, inverters and clock gates
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
      return [dict get $clock_roots $name]
    }
    lappend seen $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root undriven
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root "logic [$inst getName]"
      break
    }
  }
  if {$net eq "NULL"} {
    set root unconnected
  }
  foreach name $seen {
    dict set clock_roots $name $root
  }
  return $root
}

# Scan inputs, lockup latch inputs and scan outputs reached from a net through buffers and inverters, each with the
# number of inverters on the way. A flop's output also feeds its function, so the search stops at depth 24, which
# leaves room for the hold buffers that repair strings after a scan input port.
proc scan_loads {net} {
  set found {}
  set level [list [list $net 0]]
  for {set depth 0} {$depth < 24 && [llength $level]} {incr depth} {
    set next {}
    foreach item $level {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop [$iterm getInst] $inversions]
        } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
          lappend found [list latch [$iterm getInst] $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          lappend next [list $out $inversions]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          lappend next [list $out [expr {$inversions + 1}]]
        }
      }
    }
    set level $next
  }
  return $found
}

# One chain from its scan input: a dict with the cells in order (kind, name, clock), inversions and scan output.
proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set cells {}
  set seen [dict create]
  set inversions 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      set last [expr {[llength $cells] ? [lindex $cells end 1] : "scan_in\[$chain\]"}]
      error "scan chain $chain stops after $last: no scan input, lockup latch or scan output follows"
    }
    if {[llength $loads] > 1} {
      error "scan chain $chain forks after [llength $cells] cells: [lmap load $loads {lindex $load 0}]"
    }
    lassign [lindex $loads 0] kind object through
    incr inversions $through
    if {$kind eq "port"} {
      return [dict create cells $cells inversions $inversions out [$object getName]]
    }
    if {[dict exists $seen [$object getName]]} {
      error "scan chain $chain loops back to [$object getName]"
    }
    dict set seen [$object getName] 1
    lappend cells [list $kind [$object getName] [clock_root [$object findITerm CLK]]]
    if {$kind eq "flop"} {
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      error "scan chain $chain stops at [$object getName], whose output is open"
    }
  }
}

# all twelve, or an error when no scan input reaches a scan flop
proc trace_chains {block} {
  set loaded 0
  for {set chain 0} {$chain < 12} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    if {[llength [scan_loads [$bterm getNet]]]} {
      incr loaded
    }
  }
  if {$loaded == 0} {
    error "chains not stitched: no scan input reaches a scan flop"
  }
  set chains {}
  for {set chain 0} {$chain < 12} {incr chain} {
    lappend chains [trace_chain $block $chain]
  }
  return $chains
}
