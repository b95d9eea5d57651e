set dgm_mode scan_capture
source constraints/dgm_part_common.sdc
