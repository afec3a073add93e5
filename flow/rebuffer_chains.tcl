# Chains of repair buffers

# Find the rebuffer cells that drive only another rebuffer cell
# repair_timing strings single-fanout rebuffer cells in series on side paths and then stalls on them.
proc rebuffer_chain_members {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
