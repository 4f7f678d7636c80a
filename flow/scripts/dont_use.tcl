# The cells that the flow bars, also in steps that do not set them
set_dont_use $::env(DONT_USE_CELLS)
