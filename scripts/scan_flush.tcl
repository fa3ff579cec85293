# ============================================================================
# scan_flush.tcl  Scan chains traced through a netlist
# ============================================================================

# tclsh scripts/scan_flush.tcl NETLIST LISTING PLUSARGS
#   NETLIST   Verilog netlist written from a flow database
#   LISTING   the flow's chain listing (chain index and flop, one a line, in
#             shift order)
#   PLUSARGS  written here: the chain lengths and inversions for the bench
# Prints one line per chain and exits 1 when a chain differs from the listing.

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Escaped identifiers lose their backslash and closing space, so that the
# netlist's names compare equal to the database's.
proc plain_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return [string map {\\ {}} $name]
}

proc is_flop {cell} {
  return [string match SDFH* $cell]
}

# Hold repair may put delay cells (HB) on a scan path
proc is_buffer {cell} {
  return [expr {[string match BUF* $cell] || [string match HB* $cell]}]
}

proc is_inverter {cell} {
  return [expr {[string match INV* $cell] || [string match CKINV* $cell]}]
}

# Fills ::loads (net -> {instance pin} of scan inputs, buffers and inverters),
# ::output_net (instance -> QN or Y net) and ::port_of (net -> output port).
proc read_netlist {path} {
  set file [open $path r]
  set text [read $file]
  close $file

  array set ::loads {}
  array set ::output_net {}
  array set ::cell_of {}
  array set ::port_of {}

  foreach {statement} [split [string map {";\n" "\x01"} $text] "\x01"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(.+)$} $statement -> target source]} {
      set ::port_of([plain_name $source]) [plain_name $target]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
      continue
    }
    if {![is_flop $cell] && ![is_buffer $cell] && ![is_inverter $cell]} {
      continue
    }
    set instance [plain_name $instance]
    set ::cell_of($instance) $cell
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)} $body] {
      set net [plain_name $net]
      switch -- $pin {
        SI - A {
          lappend ::loads($net) [list $instance $pin]
        }
        QN - Y {
          set ::output_net($instance) $net
        }
      }
    }
  }

  # Ports that a net drives under its own name
  foreach net [array names ::loads] {
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      set ::port_of($net) $net
    }
  }
  foreach {instance net} [array get ::output_net] {
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      set ::port_of($net) $net
    }
  }
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# The next stage of a chain: every scan input and scan_out port reached from
# net through buffers and inverters, each with the inverters on its way.
proc next_stages {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inversions
    if {[info exists ::port_of($current)]} {
      lappend found [list port $::port_of($current) $inversions]
    }
    if {![info exists ::loads($current)]} {
      continue
    }
    foreach load $::loads($current) {
      lassign $load instance pin
      set cell $::cell_of($instance)
      if {$pin eq "SI"} {
        lappend found [list flop $instance $inversions]
        continue
      }
      if {![info exists ::output_net($instance)]} {
        continue
      }
      set next $::output_net($instance)
      if {[dict exists $seen $next]} {
        continue
      }
      dict set seen $next 1
      lappend queue [list $next [expr {$inversions + [is_inverter $cell]}]]
    }
  }
  return $found
}

# Returns {flops inversions error}; error is empty for a whole chain.
proc trace_chain {index} {
  set net "scan_in\[$index\]"
  set flops {}
  set inversions 0
  set visited [dict create]
  while {1} {
    set stages [next_stages $net]
    set where [expr {[llength $flops] ? "after flop [llength $flops] ([lindex $flops end])" : "at scan_in\[$index\]"}]
    if {[llength $stages] == 0} {
      return [list $flops $inversions "breaks $where: no scan input or scan_out follows"]
    }
    if {[llength $stages] > 1} {
      set names [lmap stage $stages {lindex $stage 1}]
      return [list $flops $inversions "forks $where into [llength $stages]: [lrange $names 0 3]"]
    }
    lassign [lindex $stages 0] kind name path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$index\]"} {
        return [list $flops $inversions "ends at $name"]
      }
      return [list $flops $inversions ""]
    }
    if {[dict exists $visited $name]} {
      return [list $flops $inversions "loops back to $name"]
    }
    dict set visited $name 1
    lappend flops $name

    # SDFH drives QN only, so each stage inverts
    incr inversions
    set net $::output_net($name)
  }
}

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
proc read_listing {path} {
  set chains [dict create]
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)$} [string trim $line] -> index flop]} {
      close $file
      error "unparsed line in $path: $line"
    }
    dict lappend chains $index [plain_name $flop]
  }
  close $file
  return $chains
}

proc first_difference {listed traced} {
  set count [expr {min([llength $listed], [llength $traced])}]
  for {set position 0} {$position < $count} {incr position} {
    if {[lindex $listed $position] ne [lindex $traced $position]} {
      return $position
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
if {$argc != 3} {
  puts stderr "usage: tclsh scan_flush.tcl NETLIST LISTING PLUSARGS"
  exit 2
}
lassign $argv netlist listing plusargs

read_netlist $netlist
set listed_chains [read_listing $listing]
set chain_count [llength [lsearch -all -regexp [array names ::loads] {^scan_in\[\d+\]$}]]
if {$chain_count == 0 || $chain_count != [dict size $listed_chains]} {
  puts "FAIL trace: $chain_count scan_in ports reach a load, the listing has [dict size $listed_chains] chains"
  exit 1
}

set failures 0
set arguments {}
puts [format "%-5s %5s %6s %6s  %s" chain listed traced invert result]
for {set index 0} {$index < $chain_count} {incr index} {
  set listed [dict get $listed_chains $index]
  lassign [trace_chain $index] flops inversions problem
  if {$problem eq "" && $flops ne $listed} {
    set position [first_difference $listed $flops]
    set problem "differs from the listing at flop $position ([lindex $listed $position], traced [lindex $flops $position])"
  }

  # A broken chain is still simulated, with the inversions of its listed flops
  if {$problem ne ""} {
    set inversions [llength $listed]
    incr failures
  }
  set invert [expr {$inversions % 2}]
  lappend arguments "+chain_length_$index=[llength $listed]" "+chain_invert_$index=$invert"
  puts [format "%-5d %5d %6d %6d  %s" $index [llength $listed] [llength $flops] $invert \
          [expr {$problem eq "" ? "PASS" : "FAIL $problem"}]]
}

set file [open $plusargs w]
puts $file [join $arguments "\n"]
close $file

if {$failures} {
  puts "FAIL trace: $failures of $chain_count chains differ from the listing"
  exit 1
}
puts "PASS trace: $chain_count chains match the listing"
