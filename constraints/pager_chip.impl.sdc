set mode impl
source constraints/pager_chip.common.sdc
