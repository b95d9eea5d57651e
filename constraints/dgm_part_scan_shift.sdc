set dgm_mode scan_shift
source constraints/dgm_part_common.sdc
