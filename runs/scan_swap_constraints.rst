Constraints lost in the scan swap
=================================

With the whole RTL in place, synthesis passed and the floorplan step wrote a
constraints file that the next step could not read:

::

    read_sdc .../2_1_floorplan.sdc
    [ERROR STA-0560] group_path -from missing value.
    Error: 2_1_floorplan.sdc, 1381 STA-0560

The scan swap in ``PRE_FLOORPLAN_TCL`` destroys every DFFHQN and creates an
SDFH of the same name, because ``swapMaster`` accepts only masters with the
same pins. The floorplan session had read the constraints before the hook, so
the ``accum_loop`` group still pointed at the destroyed registers and was
written out with an empty ``-from`` list.

After the swap, ``flow/scan_replace.tcl`` now clears the timer and reads the
synthesis step's constraints again, which name the registers by the same
names. A test session on the synthesized database gave the group its 2,048
entry registers before and after the swap.

.. list-table::
   :header-rows: 1

   * - floorplan step
     - ``accum_loop`` in 2_1_floorplan.sdc
     - next step
   * - before
     - ``-from`` empty
     - STA-0560
   * - after
     - 2,048 registers, both ends
     - passes
