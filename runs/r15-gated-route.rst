r15: the first routed layout with clock gates
=============================================

This run took p17h of r14 (commit ca6a3b6 with the synthesis script of 9345b0f; flat synthesis with
clock gates at high effort, 148,168 cells) through
the clock trees, routing and fill with the stage scripts as they stood (``make final
BUILD=build/p17h THREADS=4 ROUTE_THREADS=8``). Its RTL still gated the input stage's clock from
``tone_valid``. The figures are the flow's own timing.

================================  ===========  ===========  ==========  ======
Stage                             SS setup     FF hold      Cells       SLVT
================================  ===========  ===========  ==========  ======
detailed placement (ideal)        +7.1 ps      +1.4 ps      158,232     13.7%
clock tree, before repair         -144.4 ps    -44.4 ps
clock tree, after repair          -49.7 ps     +3.8 ps      176,923     14.6%
global route, after repair        -30.3 ps     +10.0 ps     181,048     18.8%
detailed route                    +3.2 ps      +7.6 ps      181,048     18.8%
after fill                        +3.0 ps      +7.7 ps
================================  ===========  ===========  ==========  ======

Global routing had no overflow and detailed routing left no violation. Stage times: clock tree and
repair 194 s, global route 100 s, detailed route 66 s, finish 75 s.

Diagnosis
---------

The worst path after the tree ran from ``tone_valid`` to the enable of the input stage's clock
gate, -49.7 ps. The gate sits near the root of the tree: its clock arrived at 207 ps against a
register mean of 444 ps, and the port budget counts from that mean, so the enable had about 190 ps
from the pin, which repair filled with a chain of eight inverters. The next paths, in the rotation
unit's loop and the search's third layer, lost 20 to 60 ps to skew between registers behind the
inferred gates and registers on the unit's free branch, made worse by the 5% derate on 400 ps of
insertion. A second tree with ``-useful_skew 60`` gave the same slack to the picosecond.

Fix
---

The input stage's clock gate is held open (commit 279dc72); its busy output went with it. r16 is
the same flow on that RTL.
