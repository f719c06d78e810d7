Worst paths of r1
=================

Below is the worst path of each group that matters, from sign-off's timing
of the final layout of variant ``r1`` (``build/signoff/full/timing``), with
extracted parasitics, 5% OCV and the committed constraints. Times are in ns.
The clock tree stages are left out of each path. Shift mode has no setup
miss near its 10 ns period, and its hold paths are those of functional mode.

Functional mode, SS, setup, core_clk
------------------------------------

Slack +6.3 ps (``func/SS/setup.rpt``).

::

    Startpoint: u_lock.members[2][2]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_window.drain_beat[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (launch clock tree, 11 buffers)
                        0.0268    0.0042    0.3073 ^ u_lock.members[2][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        13   11.6596    0.1179    0.1184    0.4258 v u_lock.members[2][2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        17   14.3936    0.0384    0.0716    0.4974 v place4831/Y (BUFx5_ASAP7_75t_L)
        10   11.2840    0.1101    0.0976    0.5950 v _69110_/Y (OR4x1_ASAP7_75t_L)
         1    0.6535    0.0159    0.0500    0.6450 v _72168_/Y (OA21x2_ASAP7_75t_L)
         1    1.0860    0.0199    0.0390    0.6840 v _72171_/Y (OA211x2_ASAP7_75t_L)
         2    1.3196    0.0173    0.0371    0.7211 ^ _72172_/Y (XNOR2x2_ASAP7_75t_L)
         1    0.6108    0.0211    0.0462    0.7674 ^ _72173_/Y (AND5x1_ASAP7_75t_L)
        10   10.0216    0.1306    0.0773    0.8446 ^ _72175_/Y (AO32x1_ASAP7_75t_L)
         8    6.5183    0.0811    0.0609    0.9055 v _72355_/Y (NAND2x1_ASAP7_75t_L)
         2    1.1890    0.0150    0.0416    0.9471 v _72388_/Y (AND2x2_ASAP7_75t_L)
         1    0.5803    0.0156    0.0336    0.9807 v _72389_/Y (OR3x1_ASAP7_75t_L)
         1    0.8885    0.0119    0.0222    1.0029 v _72390_/Y (AND3x1_ASAP7_75t_L)
        12   13.6078    0.1280    0.0686    1.0715 v _72391_/Y (AND4x1_ASAP7_75t_L)
         1    0.8242    0.0214    0.0806    1.1521 v _72476_/Y (AO222x2_ASAP7_75t_L)
         1    1.0863    0.0215    0.0471    1.1992 v _72481_/Y (OR4x1_ASAP7_75t_L)
                        0.0215    0.0002    1.1993 v u_window.drain_beat[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.1993   data arrival time
                                  1.0000    1.0000   clock core_clk (rise edge)
       ...  (capture clock tree)
                        0.0239    0.0007    1.2539 ^ u_window.drain_beat[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2239   clock uncertainty
                                  0.0000    1.2239   clock reconvergence pessimism
                                 -0.0182    1.2057   library setup time
                                            1.2057   data required time
    -------------------------------------------------------------------------------------
                                            1.2057   data required time
                                           -1.1993   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0063   slack (MET)

Functional mode, SS, setup, accum_loop
--------------------------------------

Slack +726.0 ps (``func/SS/setup.rpt``).

::

    Startpoint: u_accum.g_entry[6].value[67]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_accum.g_entry[6].value[67]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: accum_loop
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (launch clock tree, 9 buffers)
                        0.0384    0.0024    0.2828 ^ u_accum.g_entry[6].value[67]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3   14.8881    0.1928    0.1434    0.4262 ^ u_accum.g_entry[6].value[67]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    1.0419    0.0531    0.0393    0.4655 v _67186_/Y (NOR2x1_ASAP7_75t_L)
         1    0.5810    0.0124    0.0391    0.5045 ^ _67190_/Y (XNOR2x2_ASAP7_75t_L)
                        0.0124    0.0000    0.5046 ^ u_accum.g_entry[6].value[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.5046   data arrival time
                                  1.0000    1.0000   clock core_clk (rise edge)
       ...  (capture clock tree)
                        0.0350    0.0019    1.2430 ^ u_accum.g_entry[6].value[67]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2130   clock uncertainty
                                  0.0398    1.2528   clock reconvergence pessimism
                                 -0.0222    1.2306   library setup time
                                            1.2306   data required time
    -------------------------------------------------------------------------------------
                                            1.2306   data required time
                                           -0.5046   data arrival time
    -------------------------------------------------------------------------------------
                                            0.7260   slack (MET)

Functional mode, FF, hold, core_clk
-----------------------------------

Slack +0.2 ps (``func/FF/hold.rpt``).

::

    Startpoint: u_syndrome.u_buf1_p.mem_wdata_q[10]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_syndrome.u_buf1_p.mem_wdata_q[38]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (launch clock tree, 9 buffers)
                        0.0180    0.0029    0.1544 ^ u_syndrome.u_buf1_p.mem_wdata_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1    3.1515    0.0239    0.0356    0.1899 v u_syndrome.u_buf1_p.mem_wdata_q[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    1.9364    0.0088    0.0197    0.2096 v hold9384/Y (BUFx2_ASAP7_75t_R)
                        0.0088    0.0002    0.2099 v u_syndrome.u_buf1_p.mem_wdata_q[38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2099   data arrival time
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (capture clock tree)
                        0.0179    0.0019    0.2059 ^ u_syndrome.u_buf1_p.mem_wdata_q[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2139   clock uncertainty
                                 -0.0107    0.2033   clock reconvergence pessimism
                                  0.0064    0.2097   library hold time
                                            0.2097   data required time
    -------------------------------------------------------------------------------------
                                            0.2097   data required time
                                           -0.2099   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0002   slack (MET)

Functional mode, FF, hold, accum_loop
-------------------------------------

Slack +15.0 ps (``func/FF/hold.rpt``).

::

    Startpoint: u_accum.g_entry[1].value[113]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_accum.g_entry[0].value[113]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: accum_loop
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (launch clock tree, 9 buffers)
                        0.0243    0.0041    0.1447 ^ u_accum.g_entry[1].value[113]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1773    0.0189    0.0337    0.1784 v u_accum.g_entry[1].value[113]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7684    0.0056    0.0161    0.1945 v hold10268/Y (BUFx2_ASAP7_75t_R)
                        0.0056    0.0001    0.1946 v u_accum.g_entry[0].value[113]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.1946   data arrival time
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (capture clock tree)
                        0.0245    0.0040    0.1746 ^ u_accum.g_entry[0].value[113]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1826   clock uncertainty
                                 -0.0101    0.1725   clock reconvergence pessimism
                                  0.0071    0.1796   library hold time
                                            0.1796   data required time
    -------------------------------------------------------------------------------------
                                            0.1796   data required time
                                           -0.1946   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0150   slack (MET)

Shift mode, SS, setup, core_clk
-------------------------------

Slack +5459.9 ps (``shift/SS/setup.rpt``).

::

    Startpoint: fr_ready (input port clocked by core_clk)
    Endpoint: _93995_ (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (launch clock tree, 9 buffers)
                        0.0280    0.0028    0.2899 ^ u_lanes1.product[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  4.0000    4.2899 v input external delay
         1   21.4079    0.0650    0.0433    4.3331 v fr_ready (in)
         2    1.7664    0.0179    0.0442    4.3773 v input43/Y (BUFx2_ASAP7_75t_L)
         5    5.7136    0.0761    0.0382    4.4155 ^ _85201_/Y (NOR2x1_ASAP7_75t_L)
         2    1.3207    0.0300    0.0274    4.4429 v _85229_/Y (NOR2x1_ASAP7_75t_L)
        48   40.8251    0.1372    0.0598    4.5027 v place4468/Y (BUFx3_ASAP7_75t_L)
         4    3.4009    0.0376    0.0819    4.5846 v _86899_/Y (AO21x1_ASAP7_75t_L)
         1    0.7609    0.0169    0.0377    4.6223 v _91544_/Y (OR3x1_ASAP7_75t_L)
         1    2.4811    0.0339    0.0215    4.6438 ^ _91545_/Y (INVx1_ASAP7_75t_L)
                        0.0339    0.0009    4.6447 ^ _93995_/ENA (ICGx2_ASAP7_75t_L)
                                            4.6447   data arrival time
                                 10.0000   10.0000   clock core_clk (rise edge)
       ...  (capture clock tree)
                        0.0303    0.0031   10.1865 ^ _93995_/CLK (ICGx2_ASAP7_75t_L)
                                 -0.0300   10.1565   clock uncertainty
                                  0.0000   10.1565   clock reconvergence pessimism
                                 -0.0519   10.1045   library setup time
                                           10.1045   data required time
    -------------------------------------------------------------------------------------
                                           10.1045   data required time
                                           -4.6447   data arrival time
    -------------------------------------------------------------------------------------
                                            5.4599   slack (MET)

Shift mode, FF, hold, core_clk
------------------------------

Slack +0.2 ps (``shift/FF/hold.rpt``).

::

    Startpoint: u_syndrome.u_buf1_p.mem_wdata_q[10]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_syndrome.u_buf1_p.mem_wdata_q[38]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (launch clock tree, 9 buffers)
                        0.0180    0.0029    0.1544 ^ u_syndrome.u_buf1_p.mem_wdata_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1    3.1515    0.0239    0.0356    0.1899 v u_syndrome.u_buf1_p.mem_wdata_q[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    1.9364    0.0088    0.0197    0.2096 v hold9384/Y (BUFx2_ASAP7_75t_R)
                        0.0088    0.0002    0.2099 v u_syndrome.u_buf1_p.mem_wdata_q[38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2099   data arrival time
                                  0.0000    0.0000   clock core_clk (rise edge)
       ...  (capture clock tree)
                        0.0179    0.0019    0.2059 ^ u_syndrome.u_buf1_p.mem_wdata_q[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2139   clock uncertainty
                                 -0.0107    0.2033   clock reconvergence pessimism
                                  0.0064    0.2097   library hold time
                                            0.2097   data required time
    -------------------------------------------------------------------------------------
                                            0.2097   data required time
                                           -0.2099   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0002   slack (MET)

