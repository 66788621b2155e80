set mode shift
source constraints/pager_chip.common.sdc
