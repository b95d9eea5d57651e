set dgm_mode func
source constraints/dgm_part_common.sdc
