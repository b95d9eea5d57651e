set dgm_mode mbist
source constraints/dgm_top_common.sdc
