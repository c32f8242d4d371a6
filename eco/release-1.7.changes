# ----------------------------------------------------------------
# release-1.7.changes : metal revision 1 of release 1.7
# ----------------------------------------------------------------
# One line a change, instance names as the netlist writes them:
#   swap INSTANCE PIN INSTANCE PIN    the two pins exchange their nets
#   disconnect INSTANCE PIN           the pin leaves its net
#   connect NET INSTANCE PIN          a free pin joins NET
# The RTL and bench side of the change is release-1.7.patch.

# ID bit 0 goes from 0 to 1: its net into the read mux moves from the
# pair's TIELO to its TIEHI, and the TIELO takes the TIEHI's open net.
swap u_ring_node.u_revision.g_bit[0].u_low L u_ring_node.u_revision.g_bit[0].u_high H
