Power and area of run r23 by group
==================================

The same breakdown as for r17 (``power_area_r17.rst``), made on run r23's
final database and sign-off output with::

    make breakdown LAYOUT=<r23 clone>/build/scrb/final/6_final.odb \
      SIGNOFF_DIR=<r23 clone>/build/signoff/full OUT=runs/power_area_r23

Every table reconciles with sign-off's figures of r23 (``reconcile.txt``).
From ``power_groups.tsv`` and ``area_kinds.tsv``, against r17:

============================  ===========  ===========
group                         r17, mW      r23, mW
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
kind                           r17, um2     r23, um2
=============================  ===========  ===========
hold buffers                   447.1        152.6
clock buffers                  235.8        156.2
clock dummy loads              33.2         0
other buffers and inverters    333.5        288.1
total without taps             8,577.6      8,123.1
=============================  ===========  ===========

The registers and their gating are unchanged, since synthesis is r17's.
The clock-pin power of the registers is therefore the same, and the next
lever is the gating of the 898 enabled registers and an RTL enable on the
largest ungated banks, which the r17 record bounds at 0.85 and 2.99 mW.
