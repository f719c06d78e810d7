Placement at depth 9
====================

This run places the design at WINDOW_DEPTH 9, the depth that the window
depth record settles on, with the flow of commit d265e08 (``make place`` and
``make timing`` in a clean checkout, 4 cores). Slack is at SS with 5% OCV and
30 ps of setup uncertainty, ideal clocks and placement parasitics. Hold is at
FF before the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 8 (whole design 6)
     - depth 9
   * - standard cells placed
     - 55,224
     - 57,769
   * - cell area without SRAMs (um2)
     - 7,576
     - 7,923
   * - core area (um2)
     - 25,280
     - 25,965
   * - utilization
     - 52.2%
     - 52.2%
   * - worst setup slack (ps)
     - +26.8
     - +59.6
   * - ``accum_loop`` (ps)
     - +740.3
     - +741.5
   * - worst hold slack before the tree (ps)
     - -14.0
     - -13.5

The core grows with the cells, so utilization stays at 52%. The worst path is
now the window's lookup from port 1's head into an entry's member map:

::

    Startpoint: u_ingress1.head_user[7]$_DFFE_PP_
    Endpoint: u_window.entry_map[0][62]$_DFF_P_
       10   13.0  166.1  127.2  127.2 ^ u_ingress1.head_user[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       20   13.8   89.1   64.8  726.2 ^ _74663_/Y (OR2x2_ASAP7_75t_L)
       18   15.4  134.7   85.2  811.4 v _77365_/Y (AOI21x1_ASAP7_75t_L)
        1    0.6   21.2   74.7  886.1 v _77366_/Y (AO222x2_ASAP7_75t_L)
                                 59.6   slack (MET)

Of its 886 ps, 191 ps go into the head register and its fan-out to the entry
compares, and the last two cells, which broadcast the update to the member
maps, take 160 ps. The
picture is ``place_depth9.png``.

The run was not taken further: the routed run r1 is at depth 8.
