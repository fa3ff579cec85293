# ============================================================================
# reset_x.tcl  Port hookup of the reset X bench, from a netlist
# ============================================================================

# tclsh scripts/reset_x.tcl NETLIST TOP INCLUDE
# Writes INCLUDE, which tests/reset_x_tb.sv includes: a signal for every port
# of TOP, the design instance, the input values and the control outputs.

# Control outputs are found by name. Payload qualifiers that travel with a
# valid (l1t_fill_pending, l1t_upd_clear) are data, and scan_out carries
# whatever the chains hold.
set control_pattern {(valid|ready|ack|hold|done|fail)}
set control_exclude {^scan_}

# Inputs held high: the neighbours are idle and ready; every other input,
# test_mode and scan_en among them, is held low.
set high_pattern {(_idle|_ready)$}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Returns {direction name msb lsb} for each port of module top, in the
# netlist's order; a scalar has an empty msb.
proc read_ports {path top} {
  set file [open $path r]
  set text [read $file]
  close $file
  if {![regexp -indices "\\mmodule\\s+$top\\s*\\(" $text found]} {
    error "no module $top in $path"
  }
  set body [string range $text [lindex $found 1] end]
  set body [string range $body 0 [string first "endmodule" $body]]

  set ports {}
  foreach {-> direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;} $body] {
    set msb ""
    set lsb ""
    regexp {\[(\d+):(\d+)\]} $range -> msb lsb
    lappend ports [list $direction $name $msb $lsb]
  }
  if {![llength $ports]} {
    error "module $top in $path declares no ports"
  }
  return $ports
}

proc port_bits {msb lsb name} {
  if {$msb eq ""} {
    return [list $name]
  }
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Include file
# ----------------------------------------------------------------------------
proc write_include {path netlist top ports} {
  set declarations {}
  set connections {}
  set drives {}
  set controls {}
  foreach port $ports {
    lassign $port direction name msb lsb
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    lappend declarations "  logic ${range}$name;"
    lappend connections "    .$name ($name)"
    if {$direction eq "input"} {
      set value [expr {[regexp $::high_pattern $name] ? "'1" : "'0"}]
      lappend drives "    $name = $value;"
    } elseif {[regexp $::control_pattern $name] && ![regexp $::control_exclude $name]} {
      lappend controls {*}[port_bits $msb $lsb $name]
    }
  }
  if {![llength $controls]} {
    error "no output of $top matches $::control_pattern"
  }

  set file [open $path w]
  puts $file "// Written by scripts/reset_x.tcl from [file tail $netlist]; do not edit"
  puts $file ""
  puts $file [join $declarations "\n"]
  puts $file ""
  puts $file "  $top dut ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file ""
  puts $file "  task automatic drive_inputs();"
  puts $file [join $drives "\n"]
  puts $file "  endtask"
  puts $file ""
  puts $file "  localparam int CONTROL_BITS = [llength $controls];"
  puts $file "  logic \[CONTROL_BITS-1:0\] control;"
  puts $file "  string control_name \[CONTROL_BITS\];"
  puts $file ""
  set index 0
  foreach bit $controls {
    puts $file "  assign control\[$index\] = $bit;"
    incr index
  }
  puts $file ""
  puts $file "  initial begin"
  set index 0
  foreach bit $controls {
    puts $file "    control_name\[$index\] = \"$bit\";"
    incr index
  }
  puts $file "  end"
  close $file
  return [llength $controls]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
if {$argc != 3} {
  puts stderr "usage: tclsh reset_x.tcl NETLIST TOP INCLUDE"
  exit 2
}
lassign $argv netlist top include

set ports [read_ports $netlist $top]
set count [write_include $include $netlist $top $ports]
puts "reset x: [llength $ports] ports of $top, $count control output bits"
