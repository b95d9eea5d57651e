set dgm_mode func
source constraints/dgm_top_common.sdc
