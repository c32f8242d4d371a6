.. ----------------------------------------------------------------
.. r03-first-route.rst : first pass through routing
.. ----------------------------------------------------------------

R04 First Route
===============

The flow ran from synthesis to the merged GDS in about four minutes on
eight threads: synthesis 15 s, floorplan 3 s, placement 23 s, clock trees
24 s, routing 22 s, fill 8 s and the GDS merge 100 s.

The table below gives the slack after each stage (ps).

==================  =========  =========  =======  =======
Stage               Setup SS   Setup FF   Hold SS  Hold FF
==================  =========  =========  =======  =======
place, repaired     +28.0                 -14.5
cts                 +11.0      +175.0     +12.5    +5.0
global route        +8.2       +180.6     +20.6    +7.3
detailed route      +11.3      +198.2     +14.2    +4.6
==================  =========  =========  =======  =======

Global routing had no overflow, and detailed routing ended with no
violation after 4,618 in its first iteration. The core_clk tree has 728
buffers, 263 to 297 ps of insertion delay at SS and 10 ps of skew at the
port registers. Hold repair after the tree added about 3,800 buffers.

The first grid dropped 6 percent of the supply. Its M7 straps, one every
30 tracks, were the bottleneck. With one every 12 tracks (and never on a
reserved track), M8 at 5.4 um and M9 at 10.8 um pitch, the estimate is
1.60 percent on VDD and 1.55 percent on VSS, with the timer's default
activity and every M9 strap as a source. That estimate is not the
sign-off figure.

The SRAM clock pins arrive 25 to 30 ps after their lane registers,
not ahead of them as planned. Hanging them higher in the tree spread the
macros' arrivals over 97 ps, so the first arrangement was kept. This is
open.
