# Before global routing
# Hold repair may use the HB delay cells again. The stage bars the flow's list of cells
# after this hook, so that list loses them too.
set ::env(DONT_USE_CELLS) $::env(HOLD_DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]
