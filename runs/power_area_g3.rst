Power and area of run g3 by group
=================================

Run g3 is the layout of record of the 1.1 GHz grade (``route_g3.rst``). The
tables in ``power_area_g3/`` are the breakdown of its final database and
sign-off output on the grade's workload at TT, written by::

    make LEVEL=scrb_1100 breakdown LAYOUT=build/scrb_1100/final/6_final.odb \
      SIGNOFF_DIR=build/signoff/scrb_1100/full OUT=runs/power_area_g3

Every table reconciles with sign-off's figures of g3 (``reconcile.txt``:
logic power 17.4760 mW against ``power_mw`` less ``macro_power_mw``, cell
area 8,130.3912 um2 against ``cell_area_um2``, both to 0.000%). Against r24
(``power_area_r24.rst``), at 1.0 GHz on the same netlist:

============================  ===========  ===========
group                         r24, mW      g3, mW
============================  ===========  ===========
clock buffers                 3.396        3.713
clock gates                   0.056        0.060
register clock pins           5.417        5.955
registers, the rest           2.105        2.316
combinational logic           3.179        3.460
hold buffers                  0.201        0.206
other buffers and inverters   1.621        1.766
logic                         15.974       17.476
============================  ===========  ===========

=============================  ===========  ===========
kind                           r24, um2     g3, um2
=============================  ===========  ===========
registers                      3,101.6      3,105.0
hold buffers                   152.6        137.2
clock buffers                  156.2        152.4
other buffers and inverters    288.1        309.5
total without taps             8,123.1      8,130.4
=============================  ===========  ===========

Logic power rose by 9.4% for a clock 10% faster, against the grade's budget
of 18.4 mW. Hold cells: 1,345 (``area_kinds.tsv``), against r24's 1,495.
SLVT cells: 288, 0.5% of 56,042 (``vt_flavours.tsv``), against 87 in r24.
Clock buffers: 725, two of the register leaves ``BUFx16f`` by the wide-leaf
rule.
