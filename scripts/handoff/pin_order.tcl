# Pin order of a routed level

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set generator scripts/handoff/pin_order.tcl
set edges {north east south west}

proc stop { message } {
  puts "pin order: error: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

# Path as seen from the project, for the listing's header
proc shown { path } {
  set prefix "$::project_dir/"
  if { [string first $prefix $path] == 0 } {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# Settings
set database [setting PIN_ORDER_DB]
set reference [setting PIN_ORDER_REFERENCE]
set csv_file [setting PIN_ORDER_CSV]
set summary_file [setting PIN_ORDER_SUMMARY]
foreach path [list $database $reference] {
  if { ![file isfile $path] || ![file readable $path] } {
    stop "$path is missing"
  }
}

# Remove earlier listings, so that a failed run leaves none behind
file delete -force $csv_file $summary_file

# Read the level
puts "pin order: reading [shown $database]"
if { [catch { read_db $database } message] } {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  stop "$database holds no block"
}
set level [$block getName]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $die_box die_x0 die_y0 die_x1 die_y1

# Classify every terminal
set problems {}
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [string tolower [$bterm getSigType]]
  set direction [string tolower [$bterm getIoType]]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend problems "$name has no pin shape (unplaced)"
    continue
  }

  if { $use in {power ground} } {
    set straps {}
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [llength $straps] == 0 } {
      lappend problems "$name has no supply shape"
      continue
    }
    lappend supplies [list $name $use $direction $straps]
    continue
  }

  if { [llength $bpins] > 1 } {
    lappend problems "$name has [llength $bpins] pins, where the listing takes one a port"
    continue
  }
  set bpin [lindex $bpins 0]
  if { [$bpin getPlacementStatus] in {NONE UNPLACED} } {
    lappend problems "$name is unplaced"
    continue
  }
  set boxes [$bpin getBoxes]
  if { [llength $boxes] == 0 } {
    lappend problems "$name has no pin shape (unplaced)"
    continue
  }

  # Bounding box and layers of the pin's shapes
  set layers {}
  set x0 {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if { $layer ni $layers } {
      lappend layers $layer
    }
    if { $x0 eq {} } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
  }

  # Edge that the pin touches
  set touched {}
  if { $y1 >= $die_y1 } { lappend touched north }
  if { $x1 >= $die_x1 } { lappend touched east }
  if { $y0 <= $die_y0 } { lappend touched south }
  if { $x0 <= $die_x0 } { lappend touched west }
  if { [llength $touched] != 1 } {
    set where [expr { [llength $touched] ? "touches [join $touched { and }]" : "does not reach the die edge" }]
    lappend problems "$name at ([um $x0], [um $y0]) $where"
    continue
  }
  set edge [lindex $touched 0]
  set centre_x [expr { ($x0 + $x1) / 2.0 }]
  set centre_y [expr { ($y0 + $y1) / 2.0 }]
  set offset [expr { $edge in {north south} ? $centre_x - $die_x0 : $centre_y - $die_y0 }]
  lappend signals [list $name $direction $edge [join $layers /] $offset $centre_x $centre_y]
}
puts "pin order: $level has [llength $signals] signal and [llength $supplies] supply terminals"

# Pin names of the reference, a LEF macro or the PINS section of a DEF
proc reference_pins { path level } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set pins [dict create]
  if { [string match -nocase *.def $path] } {
    if { ![regexp -line {^PINS\s+(\d+)\s*;} $text -> declared] } {
      stop "$path has no PINS section"
    }
    set section [lindex [regexp -inline {PINS\s+\d+\s*;(.*?)END PINS} $text] 1]
    foreach {- name} [regexp -all -line -inline {^\s*-\s+(\S+)\s+\+} $section] {
      dict set pins [string map {\\ {}} $name] {}
    }
    if { [dict size $pins] != $declared } {
      stop "$path declares $declared pins and lists [dict size $pins]"
    }
    return $pins
  }
  set inside 0
  set pin {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
      set inside [expr { $macro eq $level }]
      continue
    }
    if { !$inside } {
      continue
    }
    if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      set pin [string map {\\ {}} $pin]
      dict set pins $pin {}
    } elseif { $pin ne {} && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && ![dict exists $pins $pin layer] } {
      dict set pins $pin layer $layer
    } elseif { $pin ne {} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]
               && ![dict exists $pins $pin centre] } {
      dict set pins $pin centre [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin } {
      set pin {}
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $level } {
      set inside 0
    }
  }
  if { [dict size $pins] == 0 } {
    stop "$path holds no pins of macro $level"
  }
  return $pins
}

# Compare with the reference
set expected [reference_pins $reference $level]
set terminals [dict create]
set extra {}
foreach bterm [$block getBTerms] {
  dict set terminals [$bterm getName] {}
  if { ![dict exists $expected [$bterm getName]] } {
    lappend extra [$bterm getName]
  }
}
set unlisted {}
foreach name [dict keys $expected] {
  if { ![dict exists $terminals $name] } {
    lappend unlisted $name
  }
}
set terminals [dict size $terminals]
if { $terminals != [dict size $expected] } {
  lappend problems "$level has $terminals terminals, [shown $reference] has [dict size $expected] pins"
}
if { [llength $extra] } {
  lappend problems "[llength $extra] terminals are not in [shown $reference]: [lrange $extra 0 9]"
}
if { [llength $unlisted] } {
  lappend problems "[llength $unlisted] pins of [shown $reference] are not in the database: [lrange $unlisted 0 9]"
}

# A LEF also gives each signal pin's position, which must match the database's
set moved 0
set from_lef [expr { ![string match -nocase *.def $reference] }]
foreach row $signals {
  lassign $row name - - layers - centre_x centre_y
  if { !$from_lef || ![dict exists $expected $name] } {
    continue
  }
  if { ![dict exists $expected $name centre] } {
    lappend problems "$name has no RECT in [shown $reference]"
    continue
  }
  lassign [dict get $expected $name centre] lef_x lef_y
  set shift [expr { max(abs($lef_x * $dbu - $centre_x), abs($lef_y * $dbu - $centre_y)) }]
  if { $shift > 1 || [dict get $expected $name layer] ni [split $layers /] } {
    if { $moved < 10 } {
      lappend problems "$name lies at ([um $centre_x], [um $centre_y]) on $layers, [shown $reference] has ($lef_x, $lef_y) on [dict get $expected $name layer]"
    }
    incr moved
  }
}
if { $moved > 10 } {
  lappend problems "[expr { $moved - 10 }] more pins differ from [shown $reference]"
}

if { [llength $problems] } {
  foreach problem $problems {
    puts "pin order: $problem"
  }
  set count [llength $problems]
  stop "$count [expr { $count == 1 ? {problem} : {problems} }] in [shown $database], no listing written"
}
puts "pin order: all $terminals terminals placed and matching [shown $reference]"

# Order along each edge: offset, then layer and name for pins that share a track position
set ordered [dict create]
foreach edge $edges {
  dict set ordered $edge [lsort -real -index 4 [lsort -dictionary -index 0 [lsort -index 3 \
    [lsearch -all -inline -index 2 -exact $signals $edge]]]]
}

# Listing, one row a terminal
file mkdir [file dirname $csv_file]
set stream [open $csv_file w]
puts $stream "level,edge,order,name,direction,use,layer,offset_um,x_um,y_um"
foreach edge $edges {
  set index 0
  foreach row [dict get $ordered $edge] {
    lassign $row name direction - layers offset centre_x centre_y
    puts $stream [join [list $level $edge $index $name $direction signal $layers [um $offset] \
      [um $centre_x] [um $centre_y]] ,]
    incr index
  }
}
foreach supply $supplies {
  lassign $supply name use direction straps
  set layers [lsort -unique [lmap strap $straps { lindex $strap 0 }]]
  puts $stream [join [list $level area {} $name $direction $use [join $layers /] {} {} {}] ,]
}
close $stream
puts "pin order: wrote [shown $csv_file]"

# Fold neighbouring bits of one bus into a range
proc fold { rows } {
  set groups {}
  set group {}
  foreach row $rows {
    lassign $row name - - layers offset
    set base $name
    set bit {}
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    if { $group ne {} } {
      lassign $group group_base first last step count group_layers start end
      set joins [expr { $bit ne {} && $last ne {} && $base eq $group_base
                        && (($count == 1 && abs($bit - $last) == 1) || ($count > 1 && $bit - $last == $step)) }]
      if { $joins } {
        foreach layer [split $layers /] {
          if { $layer ni $group_layers } {
            lappend group_layers $layer
          }
        }
        set group [list $base $first $bit [expr { $bit - $last }] [incr count] $group_layers $start $offset]
        continue
      }
      lappend groups $group
    }
    set group [list $base $bit $bit 0 1 [split $layers /] $offset $offset]
  }
  if { $group ne {} } {
    lappend groups $group
  }

  set lines {}
  foreach group $groups {
    lassign $group base first last step count layers start end
    if { $first eq {} } {
      set label $base
    } elseif { $count == 1 } {
      set label "$base\[$first\]"
    } else {
      set label "$base\[$first:$last\]"
    }
    set span [um $start]
    if { $count > 1 } {
      append span " .. [um $end]"
    }
    lappend lines [list $label [join [lsort -dictionary $layers] /] $span]
  }
  return $lines
}

# Summary, bus ranges by edge
set stream [open $summary_file w]
puts $stream "Pin order of $level, written by $generator from [shown $database]"
puts $stream "Die [um [expr { $die_x1 - $die_x0 }]] x [um [expr { $die_y1 - $die_y0 }]] um in the level's own frame"
puts $stream "Offsets in um to the pin centre, from the west end of the north and south edges"
puts $stream "and from the south end of the east and west edges"
puts $stream "[llength $signals] signal and [llength $supplies] supply pins, [dict size $expected] in [file tail $reference]"
foreach edge $edges {
  set rows [dict get $ordered $edge]
  puts $stream ""
  if { [llength $rows] == 0 } {
    puts $stream "$edge: no pins"
    continue
  }
  puts $stream "$edge: [llength $rows] pins"
  set lines [fold $rows]
  set width [tcl::mathfunc::max {*}[lmap line $lines { string length [lindex $line 0] }]]
  foreach line $lines {
    lassign $line label layers span
    puts $stream [format "  %-*s  %-5s  %s" $width $label $layers $span]
  }
}

# Supply straps by layer and direction
puts $stream ""
puts $stream "supply: [llength $supplies] pins"
foreach supply $supplies {
  lassign $supply name use direction straps
  set kinds [dict create]
  foreach strap $straps {
    lassign $strap layer x0 y0 x1 y1
    set vertical [expr { $y1 - $y0 > $x1 - $x0 }]
    dict lappend kinds [list $layer $vertical] $strap
  }
  dict for {kind members} $kinds {
    lassign $kind layer vertical
    if { $vertical } {
      set centres [lsort -real -unique [lmap strap $members { expr { ([lindex $strap 1] + [lindex $strap 3]) / 2.0 } }]]
      set widths [lsort -real -unique [lmap strap $members { expr { [lindex $strap 3] - [lindex $strap 1] } }]]
      set across x
      set running "north-south"
    } else {
      set centres [lsort -real -unique [lmap strap $members { expr { ([lindex $strap 2] + [lindex $strap 4]) / 2.0 } }]]
      set widths [lsort -real -unique [lmap strap $members { expr { [lindex $strap 4] - [lindex $strap 2] } }]]
      set across y
      set running "east-west"
    }
    set pitches {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
      lappend pitches [um [expr { $b - $a }]]
    }
    set pitches [lsort -real -unique $pitches]
    set pitch [expr { [llength $pitches] == 0 ? "" : [llength $pitches] == 1 ? ", pitch [lindex $pitches 0]"
                      : ", pitch [lindex $pitches 0] to [lindex $pitches end]" }]
    puts $stream [format "  %-4s %-3s %3d straps %s, %s um wide, centres at %s %s .. %s%s" $name $layer \
      [llength $members] $running [join [lmap width $widths { um $width }] /] $across \
      [um [lindex $centres 0]] [um [lindex $centres end]] $pitch]
  }
}
close $stream
puts "pin order: wrote [shown $summary_file]"
