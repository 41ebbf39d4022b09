# ============================================================================
# domains.tcl : clock domain of a register, traced to its port
# ============================================================================

# Cells that pass a clock on, with the pin that takes it. Inverters flip
# the edge, so a register behind one forms a domain of its own.
set clock_pass_cells {
  sg13g2_buf_*   A
  sg13g2_inv_*   A
  sg13g2_slgcp_1 CLK
  sg13g2_lgcp_1  CLK
}

# {port inverted} of the clock that reaches the CLK pin, or {} where the
# trace ends at a cell that is not listed above.
proc clock_domain {inst} {
  global clock_pass_cells
  set iterm [$inst findITerm CLK]
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    set input ""
    foreach {pattern pin} $clock_pass_cells {
      if {[string match $pattern $master]} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      return {}
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set iterm [[$driver getInst] findITerm $input]
  }
}

# Name of a domain as the chains list it: the port, with ~ for the
# falling edge.
proc domain_name {domain} {
  lassign $domain port inverted
  expr {$inverted ? "~$port" : $port}
}
