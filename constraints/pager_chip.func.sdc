set mode func
source constraints/pager_chip.common.sdc
