set dgm_mode flow
source constraints/dgm_part_common.sdc
