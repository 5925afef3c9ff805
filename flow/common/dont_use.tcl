# The flow's first timing repair, at the floorplan, runs before any step bars
# cells, so the barred ones are named here.
set_dont_use $::env(DONT_USE_CELLS)
