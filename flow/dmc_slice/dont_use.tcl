# The floorplan stage resizes cells before any stage has barred them, so the bar comes first.
set_dont_use $::env(DONT_USE_CELLS)
