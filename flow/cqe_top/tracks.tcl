# Top routing tracks

# Move the M6 tracks onto the sequencer's pins
# The sequencer stands 2.16 um up the die, 33.75 M6 pitches, so its M6 pins
# sat 48 nm off the platform's tracks, and detailed routing stalled at
# 1,737 violations on them (run 015). M4 and M5 meet it on track. The
# platform sets MAKE_TRACKS itself, so the pin script sources this file.
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.064 -y_pitch 0.064
puts "Moved the M6 tracks onto the sequencer's pins"
