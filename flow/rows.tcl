# No rows within a halo of a macro, and none shorter than four halos, so
# that no cell or rail is left in the narrow gaps beside the macros (the kit
# needs no tap cells)
cut_rows -halo_width_x $::env(VSE_HALO) -halo_width_y $::env(VSE_HALO) \
  -row_min_width [expr {4 * $::env(VSE_HALO)}]
