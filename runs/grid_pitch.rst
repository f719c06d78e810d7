Supply strap pitch on M8 and M9
===============================

A static drop estimate on the placed design (``analyze_power_grid`` at SS,
0.63 V, input activity 0.1, the SRAMs at their Liberty power, M8 and M9 given
the extraction rules' resistance) put VDD over the limit of 2.5%:

::

    Net              : VDD
    Total power      : 6.45e-02 W
    Worstcase IR drop: 1.65e-02 V
    Percentage drop  : 2.61 %

The worst nodes were M1 rails at y = 112.6 um, under the north edge of the
core, which the north ingress and lane cells fill. With M8 straps every
21.6 um from 6.2 um up, the last pair stood at 92.6 um, so those rows were fed
22 um away over M7 alone.

M8 and M9 carry no signals, so their pitch went down to 10.8 um, the same as
M7. The grid was rebuilt on the same placed database and measured again:

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - VDD drop
     - VSS drop
   * - 21.6 um
     - 2.61%
     - 1.87%
   * - 10.8 um
     - 1.63%
     - 1.50%

This is an estimate. It rests on an assumed activity, not on the workload,
and on the feed that OpenROAD takes by default (every top strap). Sign-off
measures the drop with the workload's activity, 4 mW for each SRAM and the
block pins on M9 as the feed.
