# Top hook after global placement
#
# The port buffers between the top's scan ports and the partitions' scan pins stay (up to T26 a hook
# here took them off, from T6's congestion, when the margins along the die edge held no rows): the
# sign-off's electrical check wants a buffer between each port and the logic, and the margins have
# held rows beside both the ports and the pins since T11.

source $::env(FIORD_FLOW)/fiord_slv/collector_place.tcl
