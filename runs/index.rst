Runs
====

Setup is at the SS corner with the functional constraints, 5% derates and 30 ps of
uncertainty, on ideal clocks (no clock tree is built yet), so hold is not measured. Area is the
flow's design area: standard cells and macros, and at the top the four partitions too.
Overflow and DRC count wait for global and detailed routing, which no run has reached.

============================== ================== ======== ======== ==== ======== === ======== ======================
level, variant                 stage reached      WNS (ps) TNS (ps) hold overflow DRC area um2 record
============================== ================== ======== ======== ==== ======== === ======== ======================
dmc_capture, depth 8/16/32     synthesis          -        -        -    -        -   -        capture_depth.rst
dmc_capture, depth 16, no scan global placement   +118.8   0        -    -        -   6,115    capture_scan_place.rst
dmc_capture, depth 32, no scan global placement   +76.0    0        -    -        -   6,528    capture_scan_place.rst
dmc_capture, depth 32, scan    global placement   -118.5   -151     -    -        -   6,947    capture_scan_place.rst
dmc_capture, depth 32, scan    detailed placement +63.9    0        -    -        -   6,947    capture_scan_place.rst
dmc_capture, base, ab542c5     detailed placement +88.5    0        -    -        -   6,944    top_place.rst
dmc_top, interim abstract      global placement   -269.3   -13,356  -    -        -   68,101   top_place_interim.rst
dmc_top, interim abstract      placement repair   -86.6    -4,648   -    -        -   68,116   top_place_interim.rst
dmc_top, base, ab542c5         global placement   -281.4   -2,440   -    -        -   71,693   top_place.rst
dmc_top, base, ab542c5         placement repair   +0.9     0        -    -        -   71,751   top_place.rst
============================== ================== ======== ======== ==== ======== === ======== ======================
