set dgm_mode scan_capture
source constraints/dgm_top_common.sdc
