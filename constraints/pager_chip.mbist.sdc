set mode mbist
source constraints/pager_chip.common.sdc
