set dgm_mode flow
source constraints/dgm_top_common.sdc
