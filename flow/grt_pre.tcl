# No new SLVT cells after the tree
# Repair on global routes takes SLVT for nearly every late path, which raised the share from 24% to 33%
# when the clock was far missed. From here on SLVT cells can only stay or go back.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
