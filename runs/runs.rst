Runs
====

Every run below is WINDOW_DEPTH 8 at 1.0 GHz. Slack is at SS with 5% OCV and
30 ps of setup uncertainty, in functional mode, with ideal clocks and
placement parasitics. Hold is at FF before the clock tree. Area is the
placed cell area without the SRAMs (5,618 um2). No run has been routed, so
there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - global placement overflow
     - area (um2)
     - record
   * - flow bring-up
     - window, lock and queue empty
     - macro placement (MPL-0006)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``macro_halo.rst``
   * - flow bring-up
     - window, lock and queue empty
     - power grid, stopped after 30 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``pdn_twice.rst``
   * - flow bring-up
     - window, lock and queue empty
     - detailed placement
     - not timed
     - not timed
     - not timed
     - 0.10
     - 2,330
     - none
   * - whole design 1
     - all units
     - floorplan, unreadable constraints (STA-0560)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``scan_swap_constraints.rst``
   * - whole design 2
     - all units
     - detailed placement
     - +76.0
     - 0
     - -13.2
     - 0.10
     - 7,584
     - ``place_depth8.rst``
   * - whole design 3
     - all units, clean rebuild
     - detailed placement
     - +76.0
     - 0
     - -13.2
     - 0.10
     - 7,584
     - ``place_depth8.rst``
   * - whole design 4
     - all units
     - detailed placement
     - +66.5
     - 0
     - -14.8
     - 0.10
     - 7,584
     - ``place_depth8.rst``
   * - whole design 5
     - all units
     - detailed placement
     - +78.5
     - 0
     - -11.8
     - 0.10
     - 7,575
     - ``place_depth8.rst``
   * - whole design 6
     - all units
     - detailed placement
     - +26.8
     - 0
     - -14.0
     - 0.10
     - 7,576
     - ``place_depth8.rst``, ``grid_pitch.rst``
   * - depth 9
     - all units, WINDOW_DEPTH 9 (d265e08)
     - detailed placement
     - +59.6
     - 0
     - -13.5
     - not read
     - 7,923
     - ``place_depth9.rst``
