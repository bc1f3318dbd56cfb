# CLOCK STRUCTURE
# Counts the clock networks of a layout: cells by kind and size, the cells between each clock pin
# and its registers and memories (antenna diodes aside), and the routed wire of the clock nets. Reads the database named by
# CLOCK_DB and changes nothing.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  return [$wire getLength]
}

foreach clock {core_clk ring_clk} {
  array unset cells
  array set cells {}
  array unset depths
  array set depths {}
  set length 0
  set nets 0
  set frontier [list [list [$block findNet $clock] 0]]
  while {$frontier != {}} {
    set next {}
    foreach pair $frontier {
      lassign $pair net depth
      incr nets
      set length [expr {$length + [wire_length $net]}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *diode* $master]} {
          continue
        }
        set output {}
        if {[regexp {__(buf|clkbuf|clkinv|inv|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
          set output [$inst findITerm X]
          if {$output == "NULL"} {
            set output [$inst findITerm Y]
          }
        } elseif {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] == "CLK"} {
          set output [$inst findITerm GCLK]
        }
        if {$output != {}} {
          incr cells([regsub {^sky130_fd_sc_hd__} $master {}])
          lappend next [list [$output getNet] [expr {$depth + 1}]]
        } else {
          incr depths($depth)
        }
      }
    }
    set frontier $next
  }
  set total 0
  foreach master [array names cells] {
    incr total $cells($master)
  }
  puts [format "CLOCK %s nets %d cells %d wire_um %.0f" $clock $nets $total [expr {double($length) / $dbu}]]
  foreach master [lsort [array names cells]] {
    puts [format "CELLS %s %s %d" $clock $master $cells($master)]
  }
  foreach depth [lsort -integer [array names depths]] {
    puts [format "LEVELS %s %d %d" $clock $depth $depths($depth)]
  }
}
