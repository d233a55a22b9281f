Lane clock tree
===============

Three runs of the lane's clock tree stage (``flow/lane/cts.tcl``) decided how
the SRAM macros are clocked. Each starts from the placed lane of
``runs/lane-placement.rst``. The six macros are taken off the clock net, the
tree builder balances the 6,993 registers and 72 clock gates with LVT buffers
(wires estimated on M5), and each macro is then hung on a branch of the
free-running tree so that its clock pin leads the wrapper flops that drive its
inputs. Setup and hold are then repaired at SS and FF in one session, all
modes at once with ``scan_en`` free.

The register tree has an insertion delay of about 270 ps at SS and 210 ps at FF
at the wrapper flops, measured from the lane's clock pin. The lane's clock pin
lies on its bottom edge and the macros on its top edge, so a branch from the
root to a macro is about 140 um long.

Lead set at SS
--------------

The first run chose each macro's tap for a lead of 70 ps at SS, which gave
48 to 69 ps there. Hold repair then inserted 5,504 buffers. A count of what
they drive showed 1,489 on scan inputs and about 2,200 on the macro inputs::

    [INFO RSZ-0046] Found 2734 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5504 hold buffers.
    hold buffers 5504: feeding SI 1489, D 20, other 2178

At FF the lead shrinks to about half of its SS value, while the macros' hold
time (50 ps, derated to 55 ps, plus 8 ps of uncertainty) does not, since the
macros have a typical view only. Hold at the macro inputs binds at FF, so the
lead must be set there.

Lead set at FF
--------------

The second run set the lead at FF (70 ps) and stopped: no tap of the tree
reached it. The earliest taps near the root arrive at 80 to 100 ps at FF, and
one buffer and 140 um of wire add about 75 ps, so a macro clock arrived no
earlier than about 150 ps against 205 to 215 ps at the wrapper flops.

The third run builds each macro's branch from two buffers (one halfway, one at
the clock pin) and sets the lead to 55 ps at FF, the most that the root reaches
at the top edge. It measured 49 to 65 ps at FF and 106 to 124 ps at SS. At SS
the macros' read data then reaches the mixer that much earlier, and the
macros' 196 ps early clock-to-output still covers the lead for hold at the
read-data registers.

============================== ============= ============= ==============
Figure                         Lead at SS    Lead at FF 70 Lead at FF 55
============================== ============= ============= ==============
Macro lead at FF (ps)          about 30      not reached   49 to 65
Setup at SS after the tree     -84.8         stopped       -70.5
Setup at SS after repair (ps)  -7.6          stopped       -7.6
Hold at FF after repair (ps)   +9.6          stopped       +10.1
Hold buffers                   5,504         stopped       2,672
============================== ============= ============= ==============

Timing is OpenSTA with placement parasitics, 5% derate and the SDC's
uncertainty. The remaining hold buffers are mostly on scan inputs, where
neighbouring flops of a chain sit in different leaf clusters. Chain order by
clock cluster was not tried.
