set dgm_mode mbist
source constraints/dgm_part_common.sdc
