# slice outline in um, read by the slice floorplan and by the top when it places the eight slices
set slice_width 130.848
set slice_height 145.26
set slice_channel 12.0

# the slice pitch (width plus channel, 142.848 um) is exactly 12 top-level M7 strap pitches,
# so every slice instance, mirrored or not, meets the M7 straps at the same places
set m7_strap_pitch 11.904
