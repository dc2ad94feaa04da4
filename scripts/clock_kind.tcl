# Kind of a cell in a clock tree, from its Liberty view, and the name of its
# clock input: {repeater PIN}, {gate PIN}, {other} or {none}
proc cell_kind {master} {
  global kinds
  if {![info exists kinds($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kinds($master) [list other ""]
    if {$cell eq ""} {
      set kinds($master) [list none ""]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set inputs [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] == 1} {
        set kinds($master) [list repeater [get_name [lindex $inputs 0]]]
      }
    } elseif {[get_property $cell is_clock_gate]} {
      set inputs [get_lib_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
      if {[llength $inputs] == 1} {
        set kinds($master) [list gate [get_name [lindex $inputs 0]]]
      }
    }
  }
  return $kinds($master)
}
