# ----------------------------------------------------------------
# trial-1.2.changes : harmless metal change on the release 1.2 layout
# ----------------------------------------------------------------
# One line a change, instance names as the netlist writes them:
#   swap INSTANCE PIN INSTANCE PIN    the two pins exchange their nets
#   disconnect INSTANCE PIN           the pin leaves its net
#   connect NET INSTANCE PIN          a free pin joins NET
# Every line here keeps the function, so no RTL patch goes with it.

# Two TIEHI cells 1 um apart exchange their loads, as the two ties of a
# revision pair do.
swap u_loop_engine._80933_ H u_loop_engine.g_cell[0].u_angle_unit.rotate_partial[4][0]$_DFF_P__4143 H

# A history macro's data pin moves to the TIELO of its neighbour, on M4.
disconnect u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram.u_macro wd_in[26]
connect net4076 u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram.u_macro wd_in[26]
