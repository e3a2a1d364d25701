# Layout picture of a placed level

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set boxes_file $::env(OBJECTS_DIR)/3_place_picture.txt
set stream [open $boxes_file w]

proc emit { stream kind box { name "" } } {
  puts $stream [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}

# Write outline, cells, macros, keep-outs and signal pins as boxes in dbu
emit $stream die [$block getDieArea]
emit $stream core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    emit $stream macro [$inst getBBox] "[$inst getName] [$inst getOrient]"
  } elseif { [string match TAPCELL* [$master getName]] } {
    emit $stream tap [$inst getBBox]
  } else {
    emit $stream cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  emit $stream [expr { [$blockage isSoft] ? "soft" : "hard" }] [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit $stream pin $box
    }
  }
}
close $stream

puts [exec $::env(PYTHON_EXE) $::env(FLOW_LIB)/picture.py $boxes_file $::env(PICTURE) \
  [expr { [[$block getTech] getDbUnitsPerMicron] }] 2>@1]
file delete $boxes_file
