# Clock-tree helpers of the ECO (eco_shift.tcl, eco.tcl)

# Clock pins of registers and macros below a cell of the tree (a
# multiplexer, a buffer), through buffers, inverters and clock gates. With
# a variable named, the clock gates passed are appended to it.
proc clocked_below {inst {gates_var ""}} {
  if {$gates_var ne ""} { upvar $gates_var gates }
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend queue $next
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          lappend queue $next
          if {$gates_var ne ""} { lappend gates $next }
        } elseif {$pin eq "CLK" || [[$load getMTerm] getSigType] eq "CLOCK"} {
          lappend found [sta::find_pin "[$next getName]/$pin"]
        }
      }
    }
  }
  return $found
}
