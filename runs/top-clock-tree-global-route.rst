Top clock tree and global route
===============================

The top's clock tree stage (``flow/top/cts.tcl``) ran on a placement made
against the pre-tree lane view, with the lane's post-tree views (clock insertion
400.7 ps at SS and 260.4 ps at FF, the midpoint of the view's clock tree
arcs). Global routing (``flow/top/groute.tcl``) then failed, so the top has no
routed database, DRC count or GDS yet.

Clock tree
----------

The trunk runs from ``clk`` on the bottom edge along the bottom channel to both
sides, up the column beside the hub and along the middle channel, with a
BUFx24 at least every 100 um and one in front of each lane's clock pin. The hub
has a branch of its own. Every top register hangs on a tap at its nearest trunk
node, clock gates get taps of their own, and the tree builder builds only the
leaf trees below the taps. Each group is then delayed to the latest with
buffers placed as far up the trunk as they can be shared, counting the lanes'
insertion from their view. The arrivals, from ``reports/cts_clock.txt``::

    group                      min_ss  mean_ss   max_ss   min_ff  mean_ff   max_ff
    lane0 pin                   617.4    617.4    617.4    346.2    346.2    346.2
    lane3 pin                   609.9    609.9    609.9    359.9    359.9    359.9
    top registers (5193)        989.3   1015.9   1085.0    527.0    545.5    597.9
    lane insertion 400.7 ps at ss, 260.4 ps at ff

At SS the lanes' registers arrive within about 10 ps of the top's mean. At FF
they arrive about 55 ps after the top's registers, because the lane's
insertion shrinks less from SS to FF than the trunk's wire delay does. The
insertion of about 1 ns at SS is set by the 550 um of trunk to lane 3 plus the
lane's own tree.

After the tree, repair at SS and FF together left setup at -48.5 ps (total
-275 ps) at SS and hold at +11.9 ps at FF, with 3,205 hold buffers (mostly on
scan inputs among the collector's gated flops) and 439 trunk and delay
buffers. The worst setup path is the feed station hop from the hub to lane 0's
station, where legalization had pushed repair buffers up to 113 um.

Global route
------------

The lanes block M1 to M6, so across a lane the top has M7 only, which runs
vertically. Two global routes failed:

======================== ================== ===============================
Placement                Overflow (first)   Where
======================== ================== ===============================
as placed before         78,688             M2 60,782 and M4 13,637
columns kept free        31,884             M3 19,668, M5 6,146, M7 0.5% used
======================== ================== ===============================

In the first, over 900 cells stood in the columns between the lanes of one arm
(634 between lanes 1 and 2), and their nets ran horizontally across lanes. The
placement stage now keeps those columns free of cells with blockages and lets
legalization move a buffer up to 160 um. That removed the horizontal overflow,
but the buffers that repair had put over lanes were moved into the channels,
which left nets of about 230 um running vertically over lane 2 between the
bottom and middle channels. The router put them on M3 and M5 and used only
0.5% of M7. Thirty congestion iterations and a second series did not end in
30 minutes, and the run was stopped.

The fix still to be made is in placement: repair that keeps buffers in the
channels, or M7 as the only layer for nets that cross a lane, before global
routing is tried again. Detailed routing, fill and the stream are scripted
(``flow/top/route.tcl``, ``top-gds``) but have not run.
