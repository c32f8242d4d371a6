.. ----------------------------------------------------------------
.. r11-functional-eco.rst : the cut-symbol fix as a functional ECO
.. ----------------------------------------------------------------

R14 Functional ECO on the release 1.0 layout
============================================

The queued case showed a symbol that cuts another short reaching its
fe_update 55 to 56 cycles after its last beat (design review, V-2). The fix
changes pilot_input and symbol_control at two lanes (commit 0d28fdf). It was
laid out as a functional ECO on the routed release 1.0 database, rebuilt by
``make frozen-start`` from commit c9aa7da. That rebuild is byte-identical to
the release build (DEF, netlist and database).

Patch
-----

The new RTL's synthesized netlist was compared with the release netlist
endpoint by endpoint. Unchanged logic comes out of synthesis in another
structure, so 11,368 of the 13,603 registers differed in structure alone,
and each endpoint's next state was compared as a function of the register
outputs, ports and macro outputs. The peek path of a waiting first beat feeds the
symbol start, so every register that the start loads changed::

    register   changed       776   (fifo_entry 512, phase 48, symbol gains 128,
                                    split 20, expected_index 20, framing, banks)
    gate       changed         8   (clock-gate enables of the phase generators)
    registers alike in structure  2235, by proof 10592
    cone nets taken from the start by structure 781, by proof 312
    cone cells copied            1687

A first version decided these endpoints by 4,096 random patterns. It
patched only pilot_tready, the phase generators' step[0] and seven gate
enables, because the start's change needs 32 bits of captured slot
parameters to equal the slot registers, which random patterns never hit. The
equivalence check then found the patched netlist NOT-EQUIVALENT to the RTL.
The decisions are now exact: both cones of every endpoint go into one
and-inverter miter, which FRAIG sweeps, and any output not proved constant
counts as changed. Old nets are reused only where structure or that proof
shows them equal.

Layout
------

The copied cones were placed at the centre of their connections with every
other cell locked, and routed incrementally. Their timing after the patch
was far off, so the timing ECO stage ran twice on the global routes, with
unchanged cells locked. An input buffered at its port feeds new logic from
behind its buffer, after a first layout joined three pilot ports directly
and failed the sign-off command's port-buffer check.

=====================  ========  =========  =========
Figure                 Release   Patched    Final
=====================  ========  =========  =========
Setup at SS, ps        +13.0     -1244.8    +14.2
Hold at FF, ps         +8.1      +7.9       +7.6
Setup TNS, ps          0         -488,233   0
Router violations      0         0          0
=====================  ========  =========  =========

The first timing round ended at -2.9 ps (9 endpoints), the second at
+14.2 ps. Against the release layout, fill left out, the final layout has
2,113 cells added, 1,879 removed, 5,602 resized and 330 moved, and 17,388
nets were rerouted. The outline, the pins and their order are unchanged.
The final netlist is proved equivalent to the RTL in 56 s with the new
synthesis's stages as hints (with the release synthesis's stages the proof
was inconclusive), all 20 scan chains shift, and the layout checks pass.

The incremental global route of the second round left 281 gcell edges
over their adjusted capacity around the copied phase-generator cones, all
with free tracks, and the detailed route closed them with no violation.
flow-ci prints that figure for an incremental route without judging it.

What was not achieved
---------------------

The resizing of the two timing rounds touched far more cells than the patch
itself, because the copied cones were placed without buffering and the
repair then worked on the global routes. The placement of the release is
therefore not kept, and [frozen] keeps only the pins, their order and the
outline. A patch at the changed nets themselves, rather than whole register
cones, would leave most of this alone; it was not built.

R15 Fresh layout on the release 1.0 floorplan
=============================================

For comparison the fixed RTL was also laid out by the flow from its
synthesized netlist on the release 1.0 floorplan (``LAYOUT_START=fresh``).
Its whole sign-off run gave SIGNOFF PASS (29 passed) with setup +20.2 ps at
SS, hold +4.6 ps at FF and 95.7 mW. It ran before the fifo case joined the
bench and before [frozen] was configured. It moves every cell, so it was
not taken.
