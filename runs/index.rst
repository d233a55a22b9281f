Runs
====

One row for each run that decided something, with its record in this folder.
Timing is setup at SS, in ``func`` or all modes at once, with the parasitics of
the stage: placement estimates up to the clock tree, the global router's
estimate at global route, and extraction after detailed routing. Hold is at
FF. Overflow is the global router's, DRC the detailed router's markers. Areas
are standard cells without taps and macros.

================= ===== ======================== ========== ========== ========== ======== ======= ========== ===============================
Run               Level Stage reached            WNS (ps)   TNS (ps)   Hold       Overflow DRC     Area (um2) Record
================= ===== ======================== ========== ========== ========== ======== ======= ========== ===============================
lane synthesis 1  lane  synthesis, no wires      -259       -55,950    not run    not run  not run 10,617     lane-first-synthesis.rst
lane synthesis 2  lane  synthesis, ABC area      not timed  not timed  not run    not run  not run 13,454     lane-first-synthesis.rst
lane synthesis 3  lane  synthesis, adder cells   -1,343     -2,243,822 not run    not run  not run 9,086      lane-first-synthesis.rst
lane placement 1  lane  placement                -354       -885,188   not run    not run  not run not read   lane-placement.rst
lane placement 2  lane  placement                +1.3       0          not run    not run  not run 9,479      lane-placement.rst
top placement 1   top   placement                -5,545     -2,508,966 not run    not run  not run 2,993      top-placement.rst
top placement 1b  top   placement                -224       -15,201    not run    not run  not run 2,910      top-placement.rst
top placement 2   top   placement with scan      -445       -20,627    not run    not run  not run 3,338      top-placement.rst
top placement 3   top   placement with scan      -78.2      -206       not run    not run  not run 3,653      top-placement.rst
top placement 4   top   placement with scan      -41.8      -66.1      not run    not run  not run 3,654      top-placement.rst
lane clock tree 1 lane  clock tree, lead at SS   -7.6       -46.3      +9.6       not run  not run not read   lane-clock-tree.rst
lane clock tree 2 lane  stopped at macro taps    not run    not run    not run    not run  not run not read   lane-clock-tree.rst
lane clock tree 3 lane  clock tree, lead at FF   -7.6       -45.8      +10.1      not run  not run not read   lane-clock-tree.rst
lane groute 1     lane  stopped at reroute       -37.8      -1,752     +12.0      stopped  not run not read   lane-routing.rst
lane groute 2     lane  global route             -48.6      -2,313     +5.4       0        not run not read   lane-routing.rst
lane route 1      lane  stopped at fill          not read   not read   not read   0        2       not read   lane-routing.rst
lane route 2      lane  detailed route, GDS      +78.6      0          -28.3      0        2       not read   lane-routing.rst
lane ECO 1        lane  stopped in route         not read   not read   not read   stopped  not run not read   lane-routing.rst
top clock tree 1  top   clock tree               -48.5      -275       +11.9      not run  not run not read   top-clock-tree-global-route.rst
top groute 1      top   stopped at overflow      not run    not run    not run    78,688   not run not read   top-clock-tree-global-route.rst
top groute 2      top   stopped at overflow      not run    not run    not run    31,884   not run not read   top-clock-tree-global-route.rst
lane sign-off 1   lane  whole sign-off run       -11.1      -140.2     +4.6       0        28,002  9,917      lane-signoff.rst
lane sign-off 2   lane  whole sign-off run       -11.1      -140.2     +4.6       0        2       9,917      lane-signoff.rst
lane clock tree 4 lane  clock tree, leaves sized -0.4       -0.4       +3.1       not run  not run not read   lane-routing.rst
lane groute 3     lane  global route             -49.7      -5,257     -1.1       0        not run not read   lane-routing.rst
lane route 3      lane  detailed route, GDS      -9.5       -118.0     +6.0       0        0       not read   lane-routing.rst
lane ECO 2        lane  stopped in route         +15.8 est. 0 est.     +12.0 est. 0        104     not read   lane-routing.rst
lane sign-off 3   lane  whole sign-off run       -9.5       -112.6     +6.1       0        0       10,085     lane-signoff.rst
top groute 3      top   global route, placed     not run    not run    not run    5,998    not run not read   top-channel-routing.rst
top groute 4      top   global route, placed     not run    not run    not run    2,945    not run not read   top-channel-routing.rst
top groute 5      top   global route, placed     not run    not run    not run    1,680    not run not read   top-channel-routing.rst
top groute 6      top   global route, tree       not run    not run    not run    1,359    not run not read   top-channel-routing.rst
lane ECO 3        lane  threshold voltage swap   +4.2       0          +6.0       0        0       10,085     lane-routing.rst
lane sign-off 4   lane  whole sign-off run       +4.2       0          +7.4       0        0       10,085     lane-signoff.rst
top groute 7      top   global route stage       not read   not read   not read   12,941   not run not read   top-channel-routing.rst
top groute 8      top   global route, tree       not run    not run    not run    92       not run not read   top-channel-routing.rst
top groute 9      top   global route, tree       not run    not run    not run    0        not run not read   top-channel-routing.rst
top groute 10     top   global route stage       +0.9       0          +12.0      0        not run not read   top-channel-routing.rst
top route 1       top   killed, out of memory    not read   not read   not read   0        stopped not read   top-channel-routing.rst
top route 2       top   detailed route, fill     -12.0      -44.8      -11.2      0        3       not read   top-channel-routing.rst
top sign-off 1    top   whole sign-off run       -12.0      -44.8      -33.2      0        3       not read   top-channel-routing.rst
top ECO 1         top   timing ECO, routed       +2.6       0          -7.9       0        2       not read   top-channel-routing.rst
top sign-off 2    top   whole sign-off run       +2.6       0          -26.8      0        2       4,154      top-channel-routing.rst
top clock tree 2  top   clock tree, mean arrival -33.6      -294       +11.8      not run  not run not read   top-views-and-grid.rst
top groute 11     top   global route stage       +1.7       0          +11.9      0        not run not read   top-views-and-grid.rst
top route 3       top   detailed route, fill     -32.7      -804       -26.6      0        0       not read   top-views-and-grid.rst
top ECO 2         top   stopped, not converged   +2.3       not read   -3.5       0        2,643   not read   top-views-and-grid.rst
top sign-off 3    top   whole sign-off run       -34.2      not read   -31.0      0        0       4,085      top-views-and-grid.rst
top groute 12     top   stopped at overflow      -131.8     -7,292     -8.3       20       not run not read   top-views-and-grid.rst
top groute 13     top   stopped in hold repair   -120.6     -4,459     -11.0      0        not run not read   top-views-and-grid.rst
top groute 14     top   global route stage       +8.4       0          +12.0      0        not run not read   top-views-and-grid.rst
lane ECO 4        lane  threshold voltage swap   +3.8       0          +4.5       0        0       10,085     lane-signoff.rst
lane sign-off 5   lane  whole sign-off run       +3.8       0          +5.5       0        0       10,085     lane-signoff.rst
lane sign-off 6   lane  whole sign-off run       +3.8       0          +5.5       0        0       10,085     lane-signoff.rst
top route 4       top   detailed route, fill     -22.7      -214       -17.3      0        0       not read   top-views-and-grid.rst
top sign-off 4    top   whole sign-off run       -24.7      -265       -15.6      0        0       4,056      top-views-and-grid.rst
top ECO 3         top   reroute, not kept        -108.8     -3,307     +0.6       0        0       not read   top-views-and-grid.rst
lane sign-off 7   lane  whole run, build 6       +3.3       0          +5.4       0        0       10,093     lane-signoff.rst
lane sign-off 8   lane  whole run, build 7       +3.4       0          +3.3       0        0       10,092     lane-signoff.rst
top ECO 4         top   stopped, not converged   not read   not read   not read   0        503     not read   top-views-and-grid.rst
top ECO 5         top   cell swaps, routed       +11.5      0          +2.1       0        0       not read   top-views-and-grid.rst
lane sign-off 9   lane  whole run, build 8       +4.3       0          +8.2       0        0       10,104     lane-signoff.rst
lane sign-off 10  lane  SIGNOFF PASS, build 8    +4.3       0          +8.2       0        0       10,104     lane-signoff.rst
top sign-off 5    top   killed for memory        pass       0          pass       0        not run not read   top-views-and-grid.rst
top sign-off 6    top   stopped at macros        not read   not read   not read   0        not run not read   top-views-and-grid.rst
top sign-off 7    top   whole sign-off run       +11.5      0          +2.1       0        7       4,056      top-views-and-grid.rst
top clock tree 3  top   clock tree, build 5      -11.2      -24.4      +12.0      not run  not run not read   top-closure.rst
top groute 15     top   global route stage       -1.3       -3.2       +10.6      0        not run not read   top-closure.rst
top route 4       top   detailed route, fill     -0.2       -0.2       -32.4      0        0       not read   top-closure.rst
top ECO 6         top   threshold voltage swap   +5.8       0          -23.2      0        0       not read   top-closure.rst
top sign-off 8    top   stopped in DRC           +5.8       0          -21.7      0        not run not read   top-closure.rst
top ECO 7         top   stopped, hold buffers    +8.2 est.  0 est.     +0.4 est.  0        343     not read   top-closure.rst
top sign-off 9    top   whole sign-off run       +5.8       0          -21.7      0        0       4,536      top-closure.rst
lane sign-off 11  lane  SIGNOFF PASS, build 8    +4.3       0          +8.2       0        0       10,104     lane-signoff.rst
top ECO 8         top   hold cells, not kept     +5.6       0          +2.4       0        345     not read   top-closure.rst
top ECO 9         top   hold cells, rerouted     +20.0      0          +2.7       0        0       not read   top-closure.rst
top sign-off 10   top   stopped, pending row     not read   not read   pass       0        not run not read   top-closure.rst
top sign-off 11   top   SIGNOFF PASS, ECO 9      +20.0      0          +2.7       0        0       4,538      top-closure.rst
release lane 1    lane  SIGNOFF PASS, release    +4.3       0          +8.2       0        0       10,104     release-1.0.rst
release top 1     top   ECO and GDS, stopped     +20.0      0          +2.7       0        0       not read   release-1.0.rst
lane route test   lane  killed for memory        not read   not read   not read   0        not run not read   release-1.0.rst
release lane 2    lane  SIGNOFF PASS, release    +4.3       0          +8.2       0        0       10,104     release-1.0.rst
release lane 3    lane  SIGNOFF PASS, -j 4       +4.3       0          +8.2       0        0       10,104     release-1.0.rst
release top 2     top   ECO and GDS, stopped     +20.0      0          +2.7       0        0       not read   release-1.0.rst
release lane 4    lane  SIGNOFF FAIL, rebuilt    +5.9       0          +6.8       0        0       10,104     release-1.0.rst
release top 3     top   ECO and GDS, stopped     +20.0      0          +2.7       0        0       not read   release-1.0.rst
lane CTS repeats  lane  clock tree, 6 runs       not read   not read   not read   not run  not run not read   release-1.0.rst
lane build 9      lane  ECO, no mirroring        +3.3 est.  0 est.     +3.2 est.  0        0       not read   release-1.0.rst
lane 9 repeat     lane  route to views, twice    +3.3 est.  0 est.     +3.2 est.  0        0       not read   release-1.0.rst
lane build 10     lane  ECO, slew margin 30%     +3.2 est.  0 est.     +0.3 est.  0        0       not read   release-1.0.rst
release lane 5    lane  SIGNOFF PASS, build 10   +3.2       0          +0.3       0        0       10,006     release-1.0.rst
lane sign-off 12  lane  SIGNOFF PASS, --record   +3.2       0          +0.3       0        0       10,006     release-1.0.rst
release top 4     top   route, 1 notch marker    -6.8       -10.7      -26.5      0        1       not read   release-1.0.rst
top ECO 10        top   hold cells at FF only    +14.9      0          +0.1       0        0       not read   release-1.0.rst
top ECO 11        top   hold cells at FF and SS  +16.5      0          +0.8       0        0       not read   release-1.0.rst
top hold swaps 1  top   6 swaps, fresh timing    +16.5      0          +0.8       0        not run not read   release-1.0.rst
release top 5     top   FAIL, clock slew 1 pin   +16.5      0          +0.8       0        0       4,532      release-1.0.rst
flat timing 4     both  PASS, ECO 11, build 10   +3.2       0          +0.3       not run  not run not read   release-1.0.rst
top clock tree 4  top   tree, leaf buffers       -20.6      -156.4     +12.0      not run  not run not read   mbist-start-repair.rst
top groute 16     top   global route, restarted  +8.8       0          +9.2       0        not run not read   mbist-start-repair.rst
lane build 11     lane  views, same as build 10  +3.2 est.  0 est.     +0.3 est.  0        0       not read   mbist-start-repair.rst
lane sign-off 13  lane  SIGNOFF PASS, build 11   +3.2       0          +0.3       0        0       10,006     mbist-start-repair.rst
top groute 17     top   global route, build 7    +8.8       0          +9.2       0        not run not read   mbist-start-repair.rst
top route 5       top   detailed route, build 7  -12.5      -51.3      -18.0      0        1       not read   mbist-start-repair.rst
top ECO 12        top   hold cells, rerouted     +10.0      0          -0.4       0        0       not read   mbist-start-repair.rst
top hold swaps 2  top   23 swaps, SDC first      +23.2      0          -4.3       0        not run not read   mbist-start-repair.rst
top sign-off 12   top   stopped, swaps redone    not read   not read   not read   0        not run not read   mbist-start-repair.rst
top hold swaps 3  top   launch register swap     +8.4       0          +2.6       0        not run not read   mbist-start-repair.rst
top sign-off 13   top   FAIL, record only        +8.4       0          +2.6       0        0       4,583      mbist-start-repair.rst
flat timing 5     both  PASS, build 7, build 11  +3.2       0          +0.3       not run  not run not read   mbist-start-repair.rst
lane build 12     lane  views, same as build 11  +3.2 est.  0 est.     +0.3 est.  0        0       not read   mbist-start-repair.rst
top ECO 13        top   ECO rerun, 18 hold cells +10.0      0          -0.4       0        0       not read   mbist-start-repair.rst
top hold swaps 4  top   1 launch swap, ECO 13    +8.4       0          +2.6       0        not run not read   mbist-start-repair.rst
top sign-off 14   top   SIGNOFF PASS, --record   +8.4       0          +2.6       0        0       4,583      mbist-start-repair.rst
flat timing 6     both  PASS, ECO 13, build 11   +3.2       0          +0.3       not run  not run not read   mbist-start-repair.rst
top sign-off 15   top   SIGNOFF PASS, release    +8.4       0          +2.6       0        0       4,583      mbist-start-repair.rst
================= ===== ======================== ========== ========== ========== ======== ======= ========== ===============================
