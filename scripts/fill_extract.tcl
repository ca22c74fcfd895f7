# Parasitics with the density fill

proc say { text } {
  puts "fill_extract: $text"
  flush stdout
}

proc fail { text } {
  say "FAIL $text"
  exit 1
}

# Check the inputs
foreach name {FILL_ODB FILL_RULES FILL_CUTS FILL_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set boxes [expr { [info exists ::env(FILL_BOXES)] ? $::env(FILL_BOXES) : "" }]
foreach path [concat $::env(FILL_ODB) $::env(FILL_RULES) $boxes] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}

# Read the layout that the sign-off extraction reads
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
say "layout $::env(FILL_ODB), [llength [$block getNets]] nets"

# Show what the layout holds besides the routed nets
set special {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    set shapes 0
    foreach swire [$net getSWires] {
      incr shapes [llength [$swire getWires]]
    }
    lappend special "[$net getName] ([$net getSigType], $shapes shapes)"
  }
}
say "layout holds [llength [$block getFills]] fill shapes and the special nets [join $special {, }]"

# Set the cut resistances of the sign-off extraction
foreach {name ohms} $::env(FILL_CUTS) {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    fail "no cut layer $name"
  }
  $layer setResistance $ohms
}

# Add the fill as one grounded special net
# The extractor takes every shape of a supply net as grounded context for the
# signal wires beside, above and below it, so this treats the fill as grounded.
if { $boxes ne "" } {
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set layers [dict create]
  set count [dict create]
  set stream [open $boxes r]
  set number 0
  while { [gets $stream line] >= 0 } {
    incr number
    if { [llength $line] != 5 } {
      fail "$boxes line $number is not 'layer x1 y1 x2 y2': $line"
    }
    lassign $line name x1 y1 x2 y2
    if { ![dict exists $layers $name] } {
      set layer [$tech findLayer $name]
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        fail "$boxes line $number names no routing layer: $name"
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $swire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
    dict incr count $name
  }
  close $stream
  if { $number == 0 } {
    fail "no fill shapes in $boxes"
  }
  say "added $number fill shapes as net fill_ground: [join [lmap {name shapes} $count { list $name $shapes }] {, }]"
} else {
  say "no fill added"
}

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
say "wrote $::env(FILL_SPEF)"
