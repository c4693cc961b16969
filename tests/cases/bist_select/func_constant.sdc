source constraints/tinos_cpe_1g.func.sdc
set_bist_select 0
