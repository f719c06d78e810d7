Worst paths of r2
=================

The worst path of each group in each view, from sign-off's timing of the final
layout of r2, with extracted parasitics, 5% OCV and the committed constraints.
Times are in ns, and each clock tree is shortened to its stage count. This
file is written by ``runs/excerpt_paths.py``.

func, SS, setup, core_clk
-------------------------

Slack +7.0 ps (``func/SS/setup.rpt``).

::

    Startpoint: u_lock.members[0][1]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_window.entry_map[0][78]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (launch clock tree, 9 stages)
                        0.0448    0.0113    0.3158 ^ u_lock.members[0][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         5    4.1890    0.0563    0.0887    0.4045 v u_lock.members[0][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        23   20.5184    0.0721    0.0527    0.4572 v place5310/Y (BUFx3_ASAP7_75t_L)
         8    6.2658    0.0638    0.0874    0.5445 v _73728_/Y (OR3x1_ASAP7_75t_L)
         1    0.6312    0.0194    0.0501    0.5947 v _73731_/Y (OA211x2_ASAP7_75t_L)
         1    1.2467    0.0169    0.0301    0.6247 v _73732_/Y (AO21x1_ASAP7_75t_L)
         1    0.6732    0.0114    0.0290    0.6537 v _73738_/Y (OA21x2_ASAP7_75t_L)
         1    1.5316    0.0245    0.0407    0.6944 v _73739_/Y (AO221x1_ASAP7_75t_L)
         3    2.8299    0.0292    0.0596    0.7540 v _73814_/Y (AO222x2_ASAP7_75t_L)
         3    5.7896    0.0334    0.0447    0.7987 v _73815_/Y (OR2x2_ASAP7_75t_L)
         3    1.9423    0.0346    0.0252    0.8238 ^ _74244_/Y (NOR2x1_ASAP7_75t_L)
         2    1.8823    0.0340    0.0450    0.8689 ^ _74625_/Y (AND4x1_ASAP7_75t_L)
        11    8.7213    0.0574    0.0479    0.9168 ^ place4768/Y (BUFx2_ASAP7_75t_L)
         1    0.6185    0.0136    0.0325    0.9493 ^ _74653_/Y (OA21x2_ASAP7_75t_L)
         2    1.3903    0.0229    0.0225    0.9718 ^ _74654_/Y (AO21x1_ASAP7_75t_L)
        19   14.0576    0.0934    0.0569    1.0288 ^ _74655_/Y (OR2x2_ASAP7_75t_L)
         2    1.3237    0.0354    0.0250    1.0538 v _77401_/Y (AOI21x1_ASAP7_75t_L)
        20   17.4680    0.0765    0.0492    1.1030 v place4721/Y (BUFx2_ASAP7_75t_SL)
         1    0.5561    0.0198    0.0762    1.1792 v _77403_/Y (AO222x2_ASAP7_75t_L)
                        0.0198    0.0000    1.1793 v u_window.entry_map[0][78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.1793   data arrival time

                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
           ...  (capture clock tree, 7 stages)
                        0.0272    0.0011    1.2336 ^ u_window.entry_map[0][78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2036   clock uncertainty
                                  0.0000    1.2036   clock reconvergence pessimism
                                 -0.0173    1.1862   library setup time
                                            1.1862   data required time
    -------------------------------------------------------------------------------------
                                            1.1862   data required time
                                           -1.1793   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0070   slack (MET)

func, SS, setup, accum_loop
---------------------------

Slack +716.7 ps (``func/SS/setup.rpt``).

::

    Startpoint: u_accum.g_entry[3].value[152]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_accum.g_entry[3].value[152]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: accum_loop
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (launch clock tree, 8 stages)
                        0.0388    0.0040    0.2802 ^ u_accum.g_entry[3].value[152]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3   16.8249    0.2199    0.1496    0.4298 ^ u_accum.g_entry[3].value[152]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    1.0784    0.0581    0.0420    0.4718 v _62873_/Y (NOR2x1_ASAP7_75t_L)
         1    0.5577    0.0123    0.0395    0.5113 ^ _62877_/Y (XNOR2x2_ASAP7_75t_L)
                        0.0123    0.0000    0.5114 ^ u_accum.g_entry[3].value[152]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.5114   data arrival time

                                  1.0000    1.0000   clock core_clk (rise edge)
                                  0.0000    1.0000   clock source latency
           ...  (capture clock tree, 8 stages)
                        0.0354    0.0031    1.2406 ^ u_accum.g_entry[3].value[152]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2106   clock uncertainty
                                  0.0396    1.2502   clock reconvergence pessimism
                                 -0.0222    1.2280   library setup time
                                            1.2280   data required time
    -------------------------------------------------------------------------------------
                                            1.2280   data required time
                                           -0.5114   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7167   slack (MET)

func, FF, hold, core_clk
------------------------

Slack +5.9 ps (``func/FF/hold.rpt``).

::

    Startpoint: u_localizer.s1_nonzero_p[3]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_localizer.s2_nonzero_p[3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (launch clock tree, 7 stages)
                        0.0346    0.0090    0.1551 ^ u_localizer.s1_nonzero_p[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
         2    7.3688    0.0327    0.0440    0.1991 ^ u_localizer.s1_nonzero_p[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
         1    6.4193    0.0249    0.0274    0.2266 ^ hold13384/Y (BUFx2_ASAP7_75t_R)
         1    0.8443    0.0101    0.0109    0.2374 v _55099_/Y (INVx1_ASAP7_75t_L)
                        0.0101    0.0001    0.2375 v u_localizer.s2_nonzero_p[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.2375   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (capture clock tree, 7 stages)
                        0.0358    0.0088    0.2253 ^ u_localizer.s2_nonzero_p[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2333   clock uncertainty
                                 -0.0087    0.2246   clock reconvergence pessimism
                                  0.0070    0.2316   library hold time
                                            0.2316   data required time
    -------------------------------------------------------------------------------------
                                            0.2316   data required time
                                           -0.2375   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0059   slack (MET)

func, FF, hold, accum_loop
--------------------------

Slack +16.8 ps (``func/FF/hold.rpt``).

::

    Startpoint: u_accum.g_entry[0].value[35]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_accum.g_entry[5].value[35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: accum_loop
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (launch clock tree, 8 stages)
                        0.0242    0.0046    0.1438 ^ u_accum.g_entry[0].value[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1478    0.0187    0.0336    0.1774 v u_accum.g_entry[0].value[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7470    0.0056    0.0160    0.1934 v hold11107/Y (BUFx2_ASAP7_75t_R)
                        0.0056    0.0001    0.1934 v u_accum.g_entry[5].value[35]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.1934   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (capture clock tree, 8 stages)
                        0.0329    0.0085    0.1718 ^ u_accum.g_entry[5].value[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1798   clock uncertainty
                                 -0.0108    0.1690   clock reconvergence pessimism
                                  0.0076    0.1766   library hold time
                                            0.1766   data required time
    -------------------------------------------------------------------------------------
                                            0.1766   data required time
                                           -0.1934   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0168   slack (MET)

shift, SS, setup, core_clk
--------------------------

Slack +5447.0 ps (``shift/SS/setup.rpt``).

::

    Startpoint: fr_ready (input port clocked by core_clk)
    Endpoint: _98037_ (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (launch clock tree, 7 stages)
                        0.0312    0.0014    0.2877 ^ u_queue.requeue_tail[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                  4.0000    4.2877 v input external delay
         1   21.6086    0.0658    0.0421    4.3299 v fr_ready (in)
         2    2.5160    0.0207    0.0456    4.3755 v input43/Y (BUFx2_ASAP7_75t_L)
         5    3.9104    0.0557    0.0309    4.4064 ^ _89126_/Y (NOR2x1_ASAP7_75t_L)
        12   10.4546    0.1035    0.0638    4.4702 v _89154_/Y (NOR2x1_ASAP7_75t_L)
        37   32.2827    0.1089    0.0761    4.5462 v place4831/Y (BUFx3_ASAP7_75t_L)
         2    1.7288    0.0245    0.0535    4.5997 v _90080_/Y (AO21x1_ASAP7_75t_L)
         4    3.2911    0.0232    0.0373    4.6370 v _90081_/Y (OR2x2_ASAP7_75t_L)
         2    2.8164    0.0404    0.0257    4.6627 ^ _94579_/Y (NOR2x1_ASAP7_75t_L)
                        0.0405    0.0009    4.6636 ^ _98037_/ENA (ICGx2_ASAP7_75t_L)
                                            4.6636   data arrival time

                                 10.0000   10.0000   clock core_clk (rise edge)
                                  0.0000   10.0000   clock source latency
           ...  (capture clock tree, 7 stages)
                        0.0273    0.0018   10.1933 ^ _98037_/CLK (ICGx2_ASAP7_75t_L)
                                 -0.0300   10.1633   clock uncertainty
                                  0.0000   10.1633   clock reconvergence pessimism
                                 -0.0527   10.1106   library setup time
                                           10.1106   data required time
    -------------------------------------------------------------------------------------
                                           10.1106   data required time
                                           -4.6636   data arrival time
    -------------------------------------------------------------------------------------
                                            5.4470   slack (MET)

shift, SS, setup, accum_loop
----------------------------

Slack +9716.7 ps (``shift/SS/setup.rpt``).

::

    Startpoint: u_accum.g_entry[3].value[152]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_accum.g_entry[3].value[152]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: accum_loop
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (launch clock tree, 8 stages)
                        0.0388    0.0040    0.2802 ^ u_accum.g_entry[3].value[152]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3   16.8249    0.2199    0.1496    0.4298 ^ u_accum.g_entry[3].value[152]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    1.0784    0.0581    0.0420    0.4718 v _62873_/Y (NOR2x1_ASAP7_75t_L)
         1    0.5577    0.0123    0.0395    0.5113 ^ _62877_/Y (XNOR2x2_ASAP7_75t_L)
                        0.0123    0.0000    0.5114 ^ u_accum.g_entry[3].value[152]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.5114   data arrival time

                                 10.0000   10.0000   clock core_clk (rise edge)
                                  0.0000   10.0000   clock source latency
           ...  (capture clock tree, 8 stages)
                        0.0354    0.0031   10.2406 ^ u_accum.g_entry[3].value[152]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300   10.2106   clock uncertainty
                                  0.0396   10.2502   clock reconvergence pessimism
                                 -0.0222   10.2281   library setup time
                                           10.2281   data required time
    -------------------------------------------------------------------------------------
                                           10.2281   data required time
                                           -0.5114   data arrival time
    -------------------------------------------------------------------------------------
                                            9.7167   slack (MET)

shift, FF, hold, core_clk
-------------------------

Slack +5.9 ps (``shift/FF/hold.rpt``).

::

    Startpoint: u_localizer.s1_nonzero_p[3]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_localizer.s2_nonzero_p[3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (launch clock tree, 7 stages)
                        0.0346    0.0090    0.1551 ^ u_localizer.s1_nonzero_p[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
         2    7.3688    0.0327    0.0440    0.1991 ^ u_localizer.s1_nonzero_p[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
         1    6.4193    0.0249    0.0274    0.2266 ^ hold13384/Y (BUFx2_ASAP7_75t_R)
         1    0.8443    0.0101    0.0109    0.2374 v _55099_/Y (INVx1_ASAP7_75t_L)
                        0.0101    0.0001    0.2375 v u_localizer.s2_nonzero_p[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.2375   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (capture clock tree, 7 stages)
                        0.0358    0.0088    0.2253 ^ u_localizer.s2_nonzero_p[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2333   clock uncertainty
                                 -0.0087    0.2246   clock reconvergence pessimism
                                  0.0070    0.2316   library hold time
                                            0.2316   data required time
    -------------------------------------------------------------------------------------
                                            0.2316   data required time
                                           -0.2375   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0059   slack (MET)

shift, FF, hold, accum_loop
---------------------------

Slack +16.8 ps (``shift/FF/hold.rpt``).

::

    Startpoint: u_accum.g_entry[0].value[35]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_accum.g_entry[5].value[35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: accum_loop
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (launch clock tree, 8 stages)
                        0.0242    0.0046    0.1438 ^ u_accum.g_entry[0].value[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1478    0.0187    0.0336    0.1774 v u_accum.g_entry[0].value[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7470    0.0056    0.0160    0.1934 v hold11107/Y (BUFx2_ASAP7_75t_R)
                        0.0056    0.0001    0.1934 v u_accum.g_entry[5].value[35]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.1934   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
           ...  (capture clock tree, 8 stages)
                        0.0329    0.0085    0.1718 ^ u_accum.g_entry[5].value[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1798   clock uncertainty
                                 -0.0108    0.1690   clock reconvergence pessimism
                                  0.0076    0.1766   library hold time
                                            0.1766   data required time
    -------------------------------------------------------------------------------------
                                            0.1766   data required time
                                           -0.1934   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0168   slack (MET)
