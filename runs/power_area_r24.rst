Power and area of run r24 by group
==================================

Run r24 is the layout of record of release 1.1 (``route_r24.rst``). The
tables in ``power_area_r24/`` are the breakdown of its final database and
sign-off output, written by::

    make breakdown LAYOUT=<r24 clone>/build/scrb/final/6_final.odb \
      SIGNOFF_DIR=<r24 clone>/build/signoff/full OUT=runs/power_area_r24

Every table reconciles with sign-off's figures of r24 (``reconcile.txt``:
logic power 15.9738 mW against ``power_mw`` less ``macro_power_mw``, cell
area 8,123.0866 um2 against ``cell_area_um2``, both to 0.000%).

r24 differs from r23 (``power_area_r23.rst``) in one cell: its ECO made the
scan register ``u_window.drained[1][61]`` RVT. The tables differ from r23's
only in the fourth decimal of the register clock-pin power and the logic
total, and by one cell between LVT and RVT in ``vt_flavours.tsv``.

From ``power_groups.tsv`` and ``area_kinds.tsv``, against the layout of
release 1.0.1 (r17, ``power_area_r17.rst``):

============================  ===========  ===========
group                         r17, mW      r24, mW
============================  ===========  ===========
clock buffers                 4.697        3.396
clock dummy loads             0.157        0
clock gates                   0.053        0.056
register clock pins           5.375        5.417
registers, the rest           2.195        2.105
combinational logic           3.188        3.179
hold buffers                  0.857        0.201
other buffers and inverters   1.714        1.621
logic                         18.235       15.974
============================  ===========  ===========

=============================  ===========  ===========
kind                           r17, um2     r24, um2
=============================  ===========  ===========
registers                      3,103.3      3,101.6
hold buffers                   447.1        152.6
clock buffers                  235.8        156.2
clock dummy loads              33.2         0
other buffers and inverters    333.5        288.1
total without taps             8,577.6      8,123.1
=============================  ===========  ===========

Hold cells: 1,495 (``hold_ends.tsv``), against 6,133 in r17. Clock buffers:
738: 555 leaves, 452 of them ``BUFx6f``, 99 ``BUFx16f`` below the accumulator's
entry gates and 4 ``BUFx8`` (``clock_tree_levels.tsv``).

The registers and their gating are unchanged, since synthesis is r17's.
