Runs
====

One row for each run that decided something, with its record in this folder.
Timing is setup at SS with placement parasitics, in ``func``, unless the stage
says otherwise. Hold, overflow and DRC need a routed or globally routed
database and were not run yet. Areas are standard cells without taps and
macros.

================ ===== ====================== ========= ========== ======= ======== ======= ========== ========================
Run              Level Stage reached          WNS (ps)  TNS (ps)   Hold    Overflow DRC     Area (um2) Record
================ ===== ====================== ========= ========== ======= ======== ======= ========== ========================
lane synthesis 1 lane  synthesis, no wires    -259      -55,950    not run not run  not run 10,617     lane-first-synthesis.rst
lane synthesis 2 lane  synthesis, ABC area    not timed not timed  not run not run  not run 13,454     lane-first-synthesis.rst
lane synthesis 3 lane  synthesis, adder cells -1,343    -2,243,822 not run not run  not run 9,086      lane-first-synthesis.rst
lane placement 1 lane  placement              -354      -885,188   not run not run  not run not read   lane-placement.rst
lane placement 2 lane  placement              +1.3      0          not run not run  not run 9,479      lane-placement.rst
top placement 1  top   placement              -5,545    -2,508,966 not run not run  not run 2,993      top-placement.rst
top placement 1b top   placement              -224      -15,201    not run not run  not run 2,910      top-placement.rst
top placement 2  top   placement with scan    -445      -20,627    not run not run  not run 3,338      top-placement.rst
top placement 3  top   placement with scan    -78.2     -206       not run not run  not run 3,653      top-placement.rst
top placement 4  top   placement with scan    -41.8     -66.1      not run not run  not run 3,654      top-placement.rst
================ ===== ====================== ========= ========== ======= ======== ======= ========== ========================
