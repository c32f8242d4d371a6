.. ----------------------------------------------------------------
.. r02-adders.rst : slow adder cells barred in synthesis
.. ----------------------------------------------------------------

R02 and R03 Adder Cells
=======================

After the loop engine was reduced, placement of the same RTL still missed
setup by 29 ps. The worst path ran from the phase generator's FIFO into
the rotator's cosine products through two full-adder cells::

    59.9   SDFHx2_ASAP7_75t_SL  u_phase_generator.fifo_entry[25]/QN
    64.4   FAx1_ASAP7_75t_L     u_loop_engine._68874_/SN
    84.6   FAx1_ASAP7_75t_L     u_loop_engine._71225_/SN
    ...
   -41.0   slack at u_phase_rotator.real_cosine[62]/D

The sum output of FAx1 takes 64 to 85 ps at SS, more than two ordinary
gates. Synthesis was run again with FAx1 and HAxp5 barred, and both
netlists were placed with the same scripts and four threads.

The results are in the table below.

================  =======  ========  =======  ========  ======
Adder cells       Cells    Area um2  WNS ps   TNS ps    Hold
================  =======  ========  =======  ========  ======
allowed (R02)     84,055   11,718    -29.0    -1,305    -14.5
barred (R03)      93,776   12,856    +14.4    0         -14.3
================  =======  ========  =======  ========  ======

Barring the adder cells costs 11.6 percent more cells and 9.7 percent more
standard-cell area, and gains 43 ps at the worst endpoint. The synthesis
script bars them from now on.
