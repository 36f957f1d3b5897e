# The pin table of the integration notes: rows {edge order span tokens}

proc pin_table {file name} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set start [lsearch -regexp $lines "^\\.\\. table:: Pins of $name\\s*$"]
  if {$start < 0} {
    error "no table 'Pins of $name' in $file"
  }

  # column edges from the first border line
  set borders {}
  for {set i $start} {$i < [llength $lines] && [llength $borders] < 3} {incr i} {
    if {[regexp {^\s*=+(\s+=+)*\s*$} [lindex $lines $i]]} {
      lappend borders $i
    }
  }
  if {[llength $borders] < 3} {
    error "table 'Pins of $name' in $file is not closed"
  }
  set columns [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]]

  set rows {}
  for {set i [expr {[lindex $borders 1] + 1}]} {$i < [lindex $borders 2]} {incr i} {
    set line [lindex $lines $i]
    set cells {}
    foreach column $columns {
      lassign $column left right
      if {$column eq [lindex $columns end]} {
        set right end
      }
      lappend cells [string trim [string range $line $left $right]]
    }
    lassign $cells edge order span pins
    if {$edge eq ""} {
      # continuation of the row above
      lset rows end 3 "[lindex $rows end 3] $pins"
    } else {
      lappend rows [list $edge $order $span $pins]
    }
  }
  return $rows
}

# name, name[a:b] and {one,two}[a:b] (bits interleaved) to port names
proc expand_pins {tokens} {
  set names {}
  foreach token [regexp -all -inline {\S+} $tokens] {
    if {[regexp {^\{([^\}]+)\}\[(\d+):(\d+)\]$} $token -> buses first last]} {
      set buses [split $buses ,]
    } elseif {[regexp {^([^\[]+)\[(\d+):(\d+)\]$} $token -> buses first last]} {
    } else {
      lappend names $token
      continue
    }
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      foreach bus $buses {
        lappend names "$bus\[$bit\]"
      }
    }
  }
  return $names
}
