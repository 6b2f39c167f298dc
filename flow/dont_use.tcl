# The repair after placement sets no cell list of its own, so without this it may take any cell that is
# loaded, SLVT included.
set_dont_use $::env(DONT_USE_CELLS)
