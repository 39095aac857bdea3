# the step's own script sets no cell bars, so repair would take SLVT and thin cells
set_dont_use $::env(DONT_USE_CELLS)
