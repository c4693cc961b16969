source [file join [file dirname [info script]] .. .. .. constraints tinos_cpe.func.sdc]

# The pool's grant-valid register of slice 3 takes 650 ps from its clock to
# its output, as if it sat at the far end of the pool region behind a slow
# cell. The flat path into u_slice3 still meets its cycle, but the top now
# takes more of it than the 823 ps that the slice's constraints leave it.
set register [get_cells {u_pool.grant_valid[3]*}]
set_assigned_delay -cell -from [get_pins -of_objects $register -filter "name == CLK"] \
  -to [get_pins -of_objects $register -filter "name == QN"] 650
