# The floorplan stage repairs timing before any stage has barred the platform's weak cells.
set_dont_use $::env(DONT_USE_CELLS)
