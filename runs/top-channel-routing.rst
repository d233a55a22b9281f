Top global route through the channels
=====================================

These runs looked for the cause of the top's global route overflow
(``runs/top-clock-tree-global-route.rst``) and changed the placement so that no
top net has to cross a lane. Each was judged by a global route of ten
congestion iterations with overflow allowed, on the placed or clock tree
database, in a session of its own. The top has not been routed in detail yet.

Cause
-----

The placement of the last record left 130 nets whose pins lie on both sides of
a lane. Most were repair buffer chains from the hub-side stations at the hub's
top-left corner to the lane-side stations of lanes 0 to 2 in the bottom
channel. Their buffers stood on the straight line to the lane, and
legalization put them in the middle channel, so the chains ran down across
lane 2. The global router then placed such runs on M3, which the lane blocks,
instead of M7::

    net8988
    367650 10260 368220 238830 M3

Each such net left about 400 gcells of overflow. Blocking M7 over the lanes for
the router, with that placement, gave a route that had not finished after
17 minutes.

Changes
-------

``flow/top/placed.tcl`` now:

* removes the synthesis buffers before placement and the buffers of
  timing-driven global placement after it;
* legalizes before it sorts nets by region, and moves a cell with at least
  twice as many neighbours in another channel to that channel;
* puts a buffer at each corner of the way through the channels on every net
  between the hub and a lane region, or between the bottom and the middle
  channel, before repair (the foot of the hub column, the foot and head of a
  lane column, the mouth of the middle channel);
* reaches lane 3 through the bottom channel and the first lane column, and keeps
  the mouth of the middle channel free of cells.

The upper lanes' scan pins now sit at the foot of the column right of their
slot, so their chains run up that column. ``flow/top/groute.tcl`` blocks M7
over the lanes for the router.

Results
-------

============================================ ============= ========
Placement                                    Crossing nets Overflow
============================================ ============= ========
as in the last record (5 iterations only)    130           5,998
corner buffers, placed before legalization   115           not run
corner buffers after legalization            3             2,945
and stray cells moved, pre-tree lane view    not counted   1,391
same with the final lane views               not counted   1,680
mouth kept free, lane 3 by the bottom (tree) not counted   1,359
============================================ ============= ========

The three nets left crossing are not real crossings (their boxes only touch a
lane's edge). What overflows now is the corner where the middle channel meets
the hub column: in the last run 302 loads between the hub and the upper lanes
still pass it, besides the 67 s_axis nets that come down beside lane 5. The
first six ``g_link`` buses of each upper lane account for most of them. The
last placement also removes the 3,760 buffers of timing-driven placement, which
had split lane 0's and lane 3's buses so that they still used the mouth; it
sends 139 loads by the bottom channel and 302 by the mouth, and its global route
has not run.

Not done: global routing to zero overflow, detailed routing, fill and the
stream of the top, and therefore its whole sign-off run, IR drop, flat timing on
final netlists and the scan flush on the final top netlist. The next change is
to move the upper lanes' hub-side stations past the mouth, so that the
broadcast feed and BIST command buses cross it once instead of three times.
