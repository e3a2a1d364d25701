# Slice geometry

# Each macro sits against the north core edge with its pin edge (west) open
# to the logic. The strip west of a macro is kept for pin escape and for the
# hold buffers of its inputs: 74 inputs, five BUFx2 each at 0.087 um2, fill
# 32 um2, or 1.3 um of a 42 um column at 60% density.
set ::macro_pin_keepout 4.32

# Macro order along the north edge, west to east
set ::macro_row {u_frag u_window u_conn}
