set dgm_mode views
source constraints/dgm_part_common.sdc
