set dgm_mode scan_shift
source constraints/dgm_top_common.sdc
