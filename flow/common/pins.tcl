# Ports of the block in bus order: each bus by rising index, buses in the
# order given by the patterns, then any port that no pattern names.
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set placed {}
  set ordered {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[dict exists $placed $name] || ![string match $pattern $name]} {
        continue
      }
      set index -1
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
      dict set placed $name 1
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $placed $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend ordered $name
    }
  }
  return $ordered
}
