DRC coverage of the release layout
==================================

The sign-off's drc check streams the GDS of the layout and runs the kit's KLayout deck on a sample of the die's 10 um
windows: 134 of the 667 of sl_resync (23 columns by 29 rows). ``--seed`` draws other windows. On the layout of run
F2 the whole sign-off and nine further draws (``make drc-coverage``, seeds 1 to 9, each with its own ``--out`` folder)
ran the deck; every run passed with no marker outside the rules that stock blocks break, and no router marker was left
in the layout. ``scripts/drc_coverage.py`` finds the window of each clip from its shapes (one clip in a hundred may be
counted a square off) and lists what the draws reached together::

    sl_resync: 134 clips, 134 windows, 134 new, union 134
    drc_seed1: 134 clips, 133 windows, 73 new, union 207
    drc_seed2: 134 clips, 134 windows, 50 new, union 257
    drc_seed3: 134 clips, 134 windows, 35 new, union 292
    drc_seed4: 134 clips, 134 windows, 17 new, union 309
    drc_seed5: 134 clips, 134 windows, 18 new, union 327
    drc_seed6: 134 clips, 134 windows, 14 new, union 341
    drc_seed7: 134 clips, 134 windows, 12 new, union 353
    drc_seed8: 134 clips, 134 windows, 10 new, union 363
    drc_seed9: 134 clips, 133 windows, 9 new, union 372
    union: 372 of 667 windows (23 x 29)

The draws are not independent of one another: the first further draw added 73 windows, the ninth 9. At that rate the
remaining windows would take far more draws than the session allowed (each took 8 to 30 minutes on 2 to 14 cores),
so 295 windows were not checked. They are listed below as column,row (column 0 at the west edge, row 0 at the
south edge), grouped by what they hold: half or more of the window under a macro outline placed in the DEF, a
window on the die boundary, or standard-cell rows.

Over a macro (148)
------------------

At least half of the window lies over an SRAM macro, whose layout is a black box in the GDS; the deck sees
only the routing above it and the pins at its edge.

3,0 3,2 3,3 3,4 3,5 3,6 3,7 3,8 3,9 3,10 3,11 3,12 3,13 3,16 3,17 3,18 3,19 3,20 3,21 3,23 3,24 3,25 5,2 5,5 5,11
5,12 5,15 5,19 5,21 5,22 5,23 5,24 5,25 6,0 6,1 6,2 6,3 6,4 6,5 6,6 6,7 6,8 6,9 6,10 6,11 6,12 6,13 6,14 6,15 6,16
6,17 6,18 6,21 6,23 6,24 6,25 7,0 7,1 7,2 7,3 7,4 7,5 7,6 7,7 7,8 7,9 7,10 7,11 7,12 7,13 7,14 7,15 7,16 8,0 8,1 8,2
8,4 8,5 8,6 8,7 8,9 8,10 8,11 8,12 8,14 8,15 8,16 10,5 10,13 10,14 10,16 11,0 11,1 11,2 11,3 11,4 11,5 11,6 11,7
11,8 11,9 11,10 11,11 11,12 11,13 11,14 11,15 11,16 12,1 12,2 12,3 12,5 12,6 12,7 12,9 12,10 12,12 12,20 12,21 12,22
12,23 12,25 14,1 14,2 14,3 14,5 14,6 14,7 14,10 14,11 14,12 14,13 14,15 14,20 14,23 14,24 15,3 15,4 15,6 15,13 15,14
15,15 15,20 15,21 15,23 15,24 15,25 17,15

On the die edge (60)
--------------------

The window touches the die boundary: the pin ring, the end caps and the power ring.

0,0 0,1 0,8 0,9 0,19 0,27 0,28 1,0 1,28 2,28 3,28 4,28 5,28 6,28 7,28 8,28 9,28 10,28 11,28 12,28 13,28 14,0 14,28
15,28 16,28 17,0 17,28 18,28 19,28 20,28 21,28 22,0 22,1 22,2 22,3 22,4 22,5 22,6 22,7 22,8 22,9 22,10 22,11 22,12
22,13 22,14 22,15 22,16 22,17 22,18 22,19 22,20 22,21 22,22 22,23 22,24 22,25 22,26 22,27 22,28

In the standard-cell rows (87)
------------------------------

Standard-cell rows, with the logic, spare cells and fill of their zone.

1,1 1,2 1,15 1,16 1,19 1,20 1,21 1,22 1,23 1,26 2,1 2,2 2,3 2,4 2,19 2,21 2,23 2,27 3,26 3,27 4,1 4,2 4,4 4,5 4,6
4,11 4,19 4,21 4,22 4,23 4,24 4,25 4,26 4,27 5,26 6,26 6,27 7,18 7,23 7,24 7,26 7,27 8,24 8,25 8,26 8,27 9,1 9,4 9,5
9,25 9,26 11,18 11,26 12,27 13,2 13,26 13,27 14,8 14,17 14,25 14,26 14,27 15,26 15,27 16,24 16,25 16,26 16,27 17,26
18,24 18,25 18,26 19,25 19,26 19,27 20,19 20,20 20,26 20,27 21,11 21,15 21,19 21,20 21,21 21,25 21,26 21,27

Not checked
-----------

The windows above. The sign-off's lvs check traced every wire and via of the whole GDS to the pins (PASS in run F2),
and the router's own rule check of the whole layout found no marker, but neither replaces the deck on those windows.
