# Pad list of the chip

source [file join [file dirname [info script]] .. flow chip pad_order.tcl]

proc say { text } {
  puts "pad_list: $text"
  flush stdout
}

proc fail { text } {
  puts "pad_list: FAIL $text"
  exit 1
}

proc usage {} {
  fail "usage: tclsh pad_list.tcl -def DEF -pad_order FILE -rtl VERILOG -lef LEF ... -output CSV"
}

# Read the options
set options [dict create -lef {}]
foreach {name value} $argv {
  if { $value eq "" || ![string match -* $name] } {
    usage
  }
  if { $name eq "-lef" } {
    dict lappend options -lef $value
  } else {
    dict set options $name $value
  }
}
foreach name {-def -pad_order -rtl -output} {
  if { ![dict exists $options $name] } {
    usage
  }
}
foreach path [concat [dict get $options -lef] [dict values [dict remove $options -lef -output]]] {
  if { ![file exists $path] } {
    fail "missing input $path"
  }
}

proc read_text { path } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

# Take the macro sizes from the LEF files
set sizes [dict create]
foreach lef [dict get $options -lef] {
  set macro ""
  foreach line [split [read_text $lef] "\n"] {
    if { [regexp {^\s*MACRO\s+(\S+)} $line - name] } {
      set macro $name
    } elseif { $macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line - width height] } {
      dict set sizes $macro [list $width $height]
    } elseif { $macro ne "" && [regexp {^\s*END\s+(\S+)} $line - name] && $name eq $macro } {
      set macro ""
    }
  }
}
say "[dict size $sizes] macro sizes from [llength [dict get $options -lef]] LEF files"

# Split the DEF into its sections and statements
set def [read_text [dict get $options -def]]
if { ![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def - units] } {
  fail "[dict get $options -def] gives no distance units"
}
# Find the sections by plain search, because a regular expression across
# the whole file takes minutes in Tcl.
proc def_statements { def section } {
  set start [string first "\n$section " $def]
  set end [string first "\nEND $section" $def]
  if { $start < 0 || $end < $start } {
    fail "the DEF has no $section section"
  }
  set body [string range $def [expr { [string first ";" $def $start] + 1 }] $end]
  set statements {}
  foreach statement [split $body ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if { [string match "- *" $statement] } {
      lappend statements $statement
    }
  }
  return $statements
}

# Place every component
set components [dict create]
foreach statement [def_statements $def COMPONENTS] {
  if { [regexp {^- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement - name master x y orient] } {
    dict set components $name [list $master $x $y $orient]
  }
}
say "[dict size $components] placed components in [dict get $options -def]"

# Turn an offset inside a pin by the pin's orientation
proc rotate_offset { x y orient } {
  switch -- $orient {
    N { return [list $x $y] }
    W { return [list [expr { -$y }] $x] }
    S { return [list [expr { -$x }] [expr { -$y }]] }
    E { return [list $y [expr { -$x }]] }
    FN { return [list [expr { -$x }] $y] }
    FS { return [list $x [expr { -$y }]] }
    FW { return [list $y $x] }
    FE { return [list [expr { -$y }] [expr { -$x }]] }
  }
  fail "unknown orientation $orient"
}

# Find the centre of every port of every pin
set ports {}
foreach statement [def_statements $def PINS] {
  regexp {^- (\S+)} $statement - pin
  if { ![regexp {\+ NET (\S+)} $statement - net] } {
    set net $pin
  }
  set direction ""
  regexp {\+ DIRECTION (\S+)} $statement - direction
  set use SIGNAL
  regexp {\+ USE (\S+)} $statement - use
  foreach shape [lrange [split [string map {"+ PORT" \x01} $statement] \x01] 0 end] {
    if { ![regexp {\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $shape - x1 y1 x2 y2] } {
      continue
    }
    if { ![regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $shape - x y orient] } {
      continue
    }
    lassign [rotate_offset [expr { ($x1 + $x2) / 2.0 }] [expr { ($y1 + $y2) / 2.0 }] $orient] dx dy
    lappend ports [list [expr { $x + $dx }] [expr { $y + $dy }] $net $direction $use]
  }
}
say "[llength $ports] pin shapes in the DEF"

# Read the pad instances and the ports of the chip RTL
set rtl [regsub -all {//[^\n]*} [read_text [dict get $options -rtl]] ""]
set rtl [regsub -all {\(\*.*?\*\)} $rtl ""]
set directions [dict create]
foreach {- direction name} [regexp -all -inline {\m(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $rtl] {
  dict set directions $name $direction
}
set instances [dict create]
foreach {- cell name connections} [regexp -all -inline {\m(\w+)\s+(\w+)\s*\(((?:[^;])*?)\)\s*;} $rtl] {
  if { $cell in {module input output inout wire reg assign} } {
    continue
  }
  set pad_net ""
  regexp {\.pad\s*\(\s*([^\s\)]+)\s*\)} $connections - pad_net
  dict set instances $name [list $cell $pad_net]
}
say "[dict size $instances] instances and [dict size $directions] ports in [dict get $options -rtl]"

# Walk the pads side by side in the pad order
# North and south run west to east, east and west south to north.
set order [read_pad_order [dict get $options -pad_order]]
set rows {}
set listed {}
dict for {side pads} $order {
  set along [expr { $side in {north south} ? 0 : 1 }]
  set last ""
  set index 0
  foreach pad $pads {
    incr index
    if { $pad in $listed } {
      fail "$pad is listed twice in the pad order"
    }
    lappend listed $pad

    # Match the pad in the RTL and the layout
    if { ![dict exists $instances $pad] } {
      fail "$pad of the pad order is not in the RTL"
    }
    lassign [dict get $instances $pad] cell rtl_net
    if { ![dict exists $components $pad] } {
      fail "$pad is not placed in the DEF"
    }
    set master [lindex [dict get $components $pad] 0]
    if { $master ne $cell } {
      fail "$pad is $cell in the RTL and $master in the DEF"
    }

    # Take the bond pad's centre as the pad's position
    set bond IO_BOND_$pad
    if { ![dict exists $components $bond] } {
      fail "$pad has no bond pad $bond in the DEF"
    }
    lassign [dict get $components $bond] bond_master x y orient
    if { ![dict exists $sizes $bond_master] } {
      fail "no LEF gives the size of $bond_master"
    }
    lassign [dict get $sizes $bond_master] width height
    if { $orient in {E W FE FW} } {
      lassign [list $height $width] width height
    }
    set centre_x [expr { $x + $width * $units / 2.0 }]
    set centre_y [expr { $y + $height * $units / 2.0 }]

    # Find the chip pin over the bond pad
    set found {}
    foreach port $ports {
      if { abs([lindex $port 0] - $centre_x) < 1 && abs([lindex $port 1] - $centre_y) < 1 } {
        lappend found $port
      }
    }
    if { [llength $found] != 1 } {
      fail "$pad: [llength $found] chip pins over its bond pad at [expr { $centre_x / $units }] [expr { $centre_y / $units }] um"
    }
    lassign [lindex $found 0] - - net def_direction use

    # Check the net and direction against the RTL
    if { $use in {POWER GROUND} } {
      if { $rtl_net ne "" } {
        fail "$pad carries $net in the DEF but connects $rtl_net in the RTL"
      }
      set direction [string tolower $use]
      set domain [expr { [string match IO* $net] ? "IOVDD/IOVSS" : "VDD/VSS" }]
    } else {
      if { $rtl_net ne $net } {
        fail "$pad connects $rtl_net in the RTL and $net in the DEF"
      }
      regsub {\[.*} $net "" port
      if { ![dict exists $directions $port] } {
        fail "$pad: the RTL declares no port $port"
      }
      set direction [dict get $directions $port]
      if { $direction ne [string tolower $def_direction] } {
        fail "$pad: $net is an $direction in the RTL and [string tolower $def_direction] in the DEF"
      }
      # Signal pads drive and receive on the I/O supply
      set domain IOVDD/IOVSS
    }

    # Hold the pad order to the layout
    set position [expr { $along ? $centre_y : $centre_x }]
    if { $last ne "" && $position <= $last } {
      fail "$pad is out of order on the $side side"
    }
    set last $position

    lappend rows [list $side $index $pad $cell $net $direction $domain \
      [format %.3f [expr { $centre_x / $units }]] [format %.3f [expr { $centre_y / $units }]]]
  }
}

# See that no pad is left out of the order
dict for {name entry} $components {
  if { [string match sg13g2_IOPad* [lindex $entry 0]] && $name ni $listed } {
    fail "$name is placed in the DEF but not in the pad order"
  }
}
dict for {name entry} $instances {
  if { [string match sg13g2_IOPad* [lindex $entry 0]] && $name ni $listed } {
    fail "$name is in the RTL but not in the pad order"
  }
}

# Write the list
set output [dict get $options -output]
set stream [open $output.part w]
puts $stream "side,order,pad,cell,net,direction,supply_domain,x_um,y_um"
foreach row $rows {
  puts $stream [join $row ,]
}
close $stream
file rename -force $output.part $output
say "wrote [llength $rows] pads to $output"
