.. ----------------------------------------------------------------
.. README.rst : table of layout and sign-off runs
.. ----------------------------------------------------------------

Runs
====

Every run that decided something has a short record in this folder. The
table below gives each run's figures at the stage it reached. Slack is in
ps at SS for setup and at FF for hold (placement: SS, before the clock
tree), area is the standard-cell area of the synthesized netlist in um2,
and the cells column counts synthesized cells.

===  ===================  =======  =====  =====  =====  ========  ===  =====  =====
Run  Record               Stage    WNS    TNS    Hold   Overflow  DRC  Area   Cells
===  ===================  =======  =====  =====  =====  ========  ===  =====  =====
R01  r01-trial.rst        place    -58.3  -7737  -14.6  n/a       n/a  13132  95280
R02  r02-adders.rst       place    -29.0  -1305  -14.5  n/a       n/a  11718  84055
R03  r02-adders.rst       place    +14.4  0      -14.3  n/a       n/a  12856  93776
R04  r03-first-route.rst  route    +11.3  0      +4.6   0         0    12822  93592
R05  r04-signoff-1.rst    signoff  +14.8  0      +6.8   0         13   12822  93592
R06  r05-signoff-2.rst    route    +15.1  0      +7.1   0         0    13107  95040
R07  r05-signoff-2.rst    signoff  +18.2  0      +6.8   0         0    13107  95028
R08  r05-signoff-2.rst    signoff  +18.2  0      +6.8   0         0    13107  95028
R09  r06-release.rst      signoff  +18.2  0      +6.8   0         0    13107  95028
===  ===================  =======  =====  =====  =====  ========  ===  =====  =====

R05 was the first whole sign-off run on R04's layout, with the 13 DRC markers of its record; a
partial run on the next layout is described there too. The cell count of R06 and later is that of the
frozen RTL; the sign-off runs count 95,028 synthesized cells of the same netlist after their own read.
