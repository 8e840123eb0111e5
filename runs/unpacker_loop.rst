Unpacker pointer loop, run 13
=============================

The bit pointer (``unpacker.offset`` and its one-hot copy
``unpacker.offset_select``), the window shift, the field-length decision and
the pointer add form a loop of one cycle. ``make unpacker-loop`` times every
path from the 37 pointer flops back to their own inputs on run 13's final
database, with sign-off's extracted parasitics, the functional constraints
and their derates. Run 11, of the earlier RTL, gave +121.8 and +120.3 ps at
SS and +606.1 and +55.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +58.7 ps to ``unpacker.offset_select[31]``
     - +131.2 ps to ``unpacker.offset_select[1]``
   * - FF
     - +543.6 ps to ``unpacker.offset_select[9]``
     - +62.5 ps to ``unpacker.offset_select[1]``

The worst setup path at SS and the worst hold path at FF follow, as the
check wrote them to ``build/adec/checks/unpacker_loop_SS.txt`` and
``unpacker_loop_FF.txt``. The clock tree's buffers between the ``clk`` pin
and each flop are left out of the excerpts.

Setup at SS::

   Startpoint: unpacker.offset_select[6]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: unpacker.offset_select[31]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   23.0    2.6  374.8 ^ unpacker.offset_select[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        5    6.5   74.6   95.3  470.1 v unpacker.offset_select[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        5    7.2  117.0   82.4  552.5 ^ _316131_/Y (INVx1_ASAP7_75t_R)
        1    0.9   24.5   64.4  616.9 ^ _316133_/Y (AO22x1_ASAP7_75t_R)
        1    1.0   15.0   19.3  636.2 ^ _316134_/Y (OR4x1_ASAP7_75t_SL)
        1    1.0   17.9   17.7  654.0 v _316145_/Y (NOR2x1_ASAP7_75t_R)
        2    7.7  125.9   65.8  719.8 ^ _316173_/Y (NAND2x1_ASAP7_75t_R)
        1    0.7   32.6   31.7  751.5 v _316213_/Y (NAND2x1_ASAP7_75t_R)
        2    2.2   39.4   30.8  782.3 ^ _316214_/Y (INVx1_ASAP7_75t_R)
        1    1.1   53.7   25.0  807.3 v _316240_/Y (OAI21x1_ASAP7_75t_R)
        7   11.3  125.8   63.9  871.2 ^ _316244_/Y (OAI21x1_ASAP7_75t_SL)
        4    5.6   73.5   51.0  922.2 v _316245_/Y (INVx1_ASAP7_75t_SL)
        2    1.8   59.3   43.3  965.6 ^ _316246_/Y (NAND2x1_ASAP7_75t_R)
        5    7.2   67.4   41.0 1006.6 v _316247_/Y (INVx1_ASAP7_75t_SL)
        1    0.6   12.6   41.5 1048.1 v _317270_/Y (AND3x1_ASAP7_75t_R)
        7    7.3   33.8   30.6 1078.7 v _317271_/Y (BUFx2_ASAP7_75t_SL)
        1    0.8   42.0   30.2 1108.8 ^ _317351_/Y (AOI22x1_ASAP7_75t_R)
        1    4.3   51.9   45.2 1154.0 ^ _317363_/Y (AND3x1_ASAP7_75t_SL)
        8    8.7   50.2   43.3 1197.3 ^ _317364_/Y (BUFx2_ASAP7_75t_SL)
        8    8.8   75.8   46.9 1244.2 v _317365_/Y (INVx1_ASAP7_75t_SL)
       10   15.2   65.8   57.0 1301.2 v _317366_/Y (BUFx2_ASAP7_75t_SL)
        1    0.9   43.1   46.6 1347.9 ^ _317367_/Y (NAND3x1_ASAP7_75t_R)
        1    1.1   34.6   22.1 1370.0 v _317369_/Y (AOI21x1_ASAP7_75t_R)
                   34.6    0.2 1370.2 v unpacker.offset_select[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                               1370.2   data arrival time
                        1111.0 1111.0   clock clk (rise edge)
                           0.0 1111.0   clock source latency
                   18.1    0.5 1432.0 ^ unpacker.offset_select[31]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -33.0 1399.0   clock uncertainty
                          49.9 1448.9   clock reconvergence pessimism
                         -20.0 1428.9   library setup time
                               1428.9   data required time
   -------------------------------------------------------------------------
                               1428.9   data required time
                               -1370.2   data arrival time
   -------------------------------------------------------------------------
                                 58.7   slack (MET)

Hold at FF::

   Startpoint: unpacker.offset_select[1]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: unpacker.offset_select[1]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   15.4    2.8  224.5 ^ unpacker.offset_select[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.7   22.3   35.7  260.2 ^ unpacker.offset_select[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        7    7.0   35.0   16.9  277.0 v _316150_/Y (INVx1_ASAP7_75t_SL)
        1    0.9   15.4   15.7  292.7 ^ _317449_/Y (NAND2x1_ASAP7_75t_R)
        1    0.6    8.8    8.1  300.9 v _317453_/Y (AOI21x1_ASAP7_75t_R)
                    8.8    0.0  300.9 v unpacker.offset_select[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                300.9   data arrival time
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   17.4    3.6  261.7 ^ unpacker.offset_select[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  269.7   clock uncertainty
                         -37.2  232.5   clock reconvergence pessimism
                           5.9  238.5   library hold time
                                238.5   data required time
   -------------------------------------------------------------------------
                                238.5   data required time
                               -300.9   data arrival time
   -------------------------------------------------------------------------
                                 62.5   slack (MET)
