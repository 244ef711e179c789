# Scan tracing procedures

# Return the instances whose clock pins a clock net reaches, through
# buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Return the port or instance that drives a net, looking through buffers
# and inverters, since a flop's Q is its QN inverted
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Return the scan flops that a clock net reaches
proc scan_flops {net} {
  set flops {}
  foreach inst [clock_sinks $net] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A synchronizer's first stage must end no chain: its output would then
# drive more than the second stage. It takes a raw reset or a flop of the
# other clock domain.
proc first_stage {inst domain} {
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n mgmt_rst_n}}]
  }
  if {$kind ne "inst"} {
    return 0
  }
  if {[other_domain $source $inst $domain]} {
    return 1
  }

  # Look one gate further back, since synthesis folds a synchronous reset
  # into the first stage's D
  if {[[$source getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$iterm getNet]] kind driver
    if {$kind eq "inst" && [other_domain $driver $inst $domain]} {
      return 1
    }
  }
  return 0
}

proc other_domain {source inst domain} {
  set name [$source getName]
  return [expr {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$inst getName]]}]
}

