# The floorplan step repairs timing before any stage sets the barred cells, and
# would otherwise give registers SLVT twins.
set_dont_use $::env(DONT_USE_CELLS)
