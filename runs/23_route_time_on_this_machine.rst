=========================================================
 Run 49: the base's detailed route, alone on the machine
=========================================================

Run 48 (record 22) stopped the base's detailed route early in its second
pass after a first pass of 97.7 minutes. This record routes the same
global-route database again with nothing else on the machine, to measure
what a pass costs here and whether the route of the frozen RTL can end
within a sitting.

1 What ran
==========

Run 49 is ``make route NUM_CORES=12 ROUTE_TIMEOUT=420`` in a clean
checkout of commit ``83a97d4``, whose stages up to the route are those of
commit ``954656c`` (the frozen RTL and its flow). Its build folder is run
48's: ``make fresh-synth`` to ``make fresh-global_route`` each pass, so
the route read run 48's global-route database unchanged (setup -31.1 ps,
hold +1.5 ps on the estimate, no overflow). The time-out was raised on
the command line for the measurement only; the flow's own stays at 240
minutes. No other job ran on the machine during the route: ``top``
showed the router alone at 10.8 to 11.8 threads.

2 First pass
============

The first pass took 97.9 minutes (17.1 hours of processor time, 10.5
threads on average, 35.0 GB peak) and ended with 27,600 violations, the
same count and the same table as run 48's:

==============  =====  =====  =====  =====  =====  =====  =====
Kind            M2     V2     M3     V3     M4     V4     M5-M7
==============  =====  =====  =====  =====  =====  =====  =====
eolKeepOut      5,232  0      708    0      1,343  0      284
Recheck         4,879  0      2,699  0      759    0      336
Short           1,816  81     627    39     938    88     644
Metal spacing   538    0      1,631  0      1,760  0      673
EOL             771    0      152    0      229    0      60
CutSpcTbl       0      0      0      560    0      533    167
==============  =====  =====  =====  =====  =====  =====  =====

(M1 holds 51 markers and V1 one; one corner-spacing marker on M4;
M5-M7 includes the vias above M4. 834,868 um of wire, 883,156 vias.)

Elapsed time at each tenth of the pass, in minutes:

======  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====
Part    10%   20%   30%    40%    50%    60%    70%    80%    90%    100%
======  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====
Run 49  2.5   5.4   10.3   16.5   28.1   38.0   51.3   65.0   76.0   97.8
Run 48  2.9   5.9   10.3   16.0   24.7   33.8   44.9   59.6   73.6   97.6
======  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====

With the machine to itself the pass took as long as run 48's, so the
first pass's time is this machine's, not that of other work beside it.
The route is deterministic at a fixed thread count: both runs give the
same markers.

3 Later passes
==============

The second pass took 131.9 minutes (24.4 hours of processor time, 11.1
threads, 38.4 GB peak) and left 2,991 violations; run 39's, on its own
machine and placement, took 42.9 minutes and left 3,199, so this pass
too ran about three times as long here (3.1). The third pass had reached
70% (1,938 violations, 60 minutes into the pass) when the route was stopped before
the end of the sitting.

4 What the time means
=====================

Run 39's full route (record 20) took 170 minutes on 12 threads: 28.4
for its first pass and 142 for the 48 after it. Its first pass and this
one meet about as many violations (28,985 and 27,600) on about as much
wire; here the first pass takes 3.4 times as long at the same thread
count (3.7 times the processor time) and the second 3.1 times. At those
ratios the base's route alone would take 9 to 10 hours here, longer
than a sitting; the ECO's route in the router's incremental mode costs
at least one such pass more (run 46), and each revision's sign-off comes
after its route. The flow's 240-minute route time-out would also fail
the stage on this machine.

The memory bounds the threads: the route peaks at 35 to 40 GB on 12
threads of the machine's 48 GB, so more threads are not an option.

Whether the machine or the placement of the frozen RTL accounts for
the processor time per pass is still not separated: no placement of the
RTL before the mend has been routed on this machine, and no pass of the
frozen RTL's placement on another.

Run 49 therefore leaves no routed database either. The layout figures
in the README stay those of run 39 and run 31, from the RTL before the
mend, and ``signoff/pending`` stays as record 22 left it.
