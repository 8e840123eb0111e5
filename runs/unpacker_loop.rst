Unpacker pointer loop, run 15
=============================

The bit pointer (``unpacker.offset`` and its one-hot copy
``unpacker.offset_select``), the window shift, the field-length decision and
the pointer add form a loop of one cycle. ``make unpacker-loop`` times every
path from the 37 pointer flops back to their own inputs on run 15's final
database (release 1.0), with sign-off's extracted parasitics, the functional
constraints and their derates. Run 13, on the same RTL, gave +58.7 and
+131.2 ps at SS and +543.6 and +62.5 ps at FF; run 11, of the earlier RTL,
+121.8 and +120.3 ps at SS and +606.1 and +55.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +57.8 ps to ``unpacker.offset_select[31]``
     - +131.2 ps to ``unpacker.offset_select[1]``
   * - FF
     - +543.1 ps to ``unpacker.offset_select[9]``
     - +62.5 ps to ``unpacker.offset_select[1]``

The worst path of each follows, as the check wrote them to
``build/adec/checks/unpacker_loop_SS.txt`` and ``unpacker_loop_FF.txt``. The
clock tree's buffers between the ``clk`` pin and each flop are left out of
the excerpts.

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
                   23.0    2.6  374.7 ^ unpacker.offset_select[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        5    6.5   74.6   95.3  470.1 v unpacker.offset_select[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        5    7.2  116.9   82.4  552.5 ^ _316131_/Y (INVx1_ASAP7_75t_R)
        1    0.9   24.5   64.4  616.9 ^ _316133_/Y (AO22x1_ASAP7_75t_R)
        1    1.0   15.0   19.3  636.2 ^ _316134_/Y (OR4x1_ASAP7_75t_SL)
        1    1.0   17.9   17.7  653.9 v _316145_/Y (NOR2x1_ASAP7_75t_R)
        2    7.7  125.9   65.8  719.7 ^ _316173_/Y (NAND2x1_ASAP7_75t_R)
        1    0.7   32.6   31.7  751.4 v _316213_/Y (NAND2x1_ASAP7_75t_R)
        2    2.2   39.4   30.8  782.3 ^ _316214_/Y (INVx1_ASAP7_75t_R)
        1    1.1   53.7   25.0  807.3 v _316240_/Y (OAI21x1_ASAP7_75t_R)
        7   11.2  124.4   63.4  870.7 ^ _316244_/Y (OAI21x1_ASAP7_75t_SL)
        4    5.8   74.5   51.9  922.6 v _316245_/Y (INVx1_ASAP7_75t_SL)
        2    1.8   59.5   44.0  966.6 ^ _316246_/Y (NAND2x1_ASAP7_75t_R)
        5    7.1   66.6   40.7 1007.4 v _316247_/Y (INVx1_ASAP7_75t_SL)
        1    0.6   12.7   41.4 1048.8 v _317270_/Y (AND3x1_ASAP7_75t_R)
        7    7.3   34.0   30.7 1079.5 v _317271_/Y (BUFx2_ASAP7_75t_SL)
        1    0.8   42.0   30.2 1109.7 ^ _317351_/Y (AOI22x1_ASAP7_75t_R)
        1    4.3   51.9   45.2 1154.9 ^ _317363_/Y (AND3x1_ASAP7_75t_SL)
        8    8.7   50.2   43.3 1198.2 ^ _317364_/Y (BUFx2_ASAP7_75t_SL)
        8    8.8   75.8   46.9 1245.1 v _317365_/Y (INVx1_ASAP7_75t_SL)
       10   15.2   65.8   57.0 1302.1 v _317366_/Y (BUFx2_ASAP7_75t_SL)
        1    0.9   43.1   46.6 1348.7 ^ _317367_/Y (NAND3x1_ASAP7_75t_R)
        1    1.1   34.6   22.1 1370.8 v _317369_/Y (AOI21x1_ASAP7_75t_R)
                   34.6    0.2 1371.0 v unpacker.offset_select[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                               1371.0   data arrival time
                        1111.0 1111.0   clock clk (rise edge)
                           0.0 1111.0   clock source latency
                   18.1    0.5 1432.0 ^ unpacker.offset_select[31]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -33.0 1399.0   clock uncertainty
                          49.9 1448.8   clock reconvergence pessimism
                         -20.0 1428.8   library setup time
                               1428.8   data required time
   -------------------------------------------------------------------------
                               1428.8   data required time
                               -1371.0   data arrival time
   -------------------------------------------------------------------------
                                 57.8   slack (MET)

Hold at SS::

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
                   20.2    2.4  320.1 ^ unpacker.offset_select[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.4   43.2   66.3  386.4 ^ unpacker.offset_select[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        7    6.2   55.5   30.8  417.2 v _316150_/Y (INVx1_ASAP7_75t_SL)
        1    0.8   32.0   30.1  447.3 ^ _317449_/Y (NAND2x1_ASAP7_75t_R)
        1    0.5   16.1   16.9  464.2 v _317453_/Y (AOI21x1_ASAP7_75t_R)
                   16.1    0.0  464.3 v unpacker.offset_select[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                464.3   data arrival time
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   23.6    3.3  375.4 ^ unpacker.offset_select[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  383.4   clock uncertainty
                         -55.3  328.1   clock reconvergence pessimism
                           5.0  333.1   library hold time
                                333.1   data required time
   -------------------------------------------------------------------------
                                333.1   data required time
                               -464.3   data arrival time
   -------------------------------------------------------------------------
                                131.2   slack (MET)

Setup at FF::

   Startpoint: unpacker.offset_select[31]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: unpacker.offset_select[9]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   14.0    0.8  263.1 ^ unpacker.offset_select[31]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        5    9.1   53.1   52.0  315.1 v unpacker.offset_select[31]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        4    8.8   54.5   35.4  350.5 ^ _316157_/Y (INVx1_ASAP7_75t_SL)
        1    0.8   10.3   28.3  378.8 ^ _316158_/Y (AO22x1_ASAP7_75t_R)
        1    1.6   10.6   11.9  390.7 ^ _316159_/Y (OR4x1_ASAP7_75t_SL)
        1    1.1   10.7   10.4  401.1 v _316172_/Y (NOR2x1_ASAP7_75t_R)
        2    8.0   56.9   26.9  428.0 ^ _316173_/Y (NAND2x1_ASAP7_75t_R)
        1    0.8   14.9   15.4  443.4 v _316213_/Y (NAND2x1_ASAP7_75t_R)
        2    2.6   19.2   14.1  457.5 ^ _316214_/Y (INVx1_ASAP7_75t_R)
        1    1.4   23.7   12.2  469.7 v _316240_/Y (OAI21x1_ASAP7_75t_R)
        7   12.6   67.5   31.1  500.8 ^ _316244_/Y (OAI21x1_ASAP7_75t_SL)
        4    6.6   43.9   31.8  532.6 v _316245_/Y (INVx1_ASAP7_75t_SL)
        2    2.2   28.4   22.2  554.7 ^ _316246_/Y (NAND2x1_ASAP7_75t_R)
        5    8.2   41.5   22.2  576.9 v _316247_/Y (INVx1_ASAP7_75t_SL)
        1    0.6    6.7   21.4  598.3 v _317270_/Y (AND3x1_ASAP7_75t_R)
        7    8.5   22.6   17.1  615.4 v _317271_/Y (BUFx2_ASAP7_75t_SL)
        1    0.9   21.2   17.9  633.3 ^ _317351_/Y (AOI22x1_ASAP7_75t_R)
        1    4.4   26.6   23.3  656.5 ^ _317363_/Y (AND3x1_ASAP7_75t_SL)
        8   10.1   29.0   24.6  681.2 ^ _317364_/Y (BUFx2_ASAP7_75t_SL)
        8   10.4   50.7   29.2  710.4 v _317365_/Y (INVx1_ASAP7_75t_SL)
       10   17.2   43.3   32.9  743.3 v _317366_/Y (BUFx2_ASAP7_75t_SL)
        1    1.2   24.5   30.1  773.4 ^ _317482_/Y (NAND3x1_ASAP7_75t_R)
        1    0.7   15.0    9.2  782.6 v _317483_/Y (AOI21x1_ASAP7_75t_R)
                   15.0    0.0  782.6 v unpacker.offset_select[9]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                782.6   data arrival time
                        1111.0 1111.0   clock clk (rise edge)
                           0.0 1111.0   clock source latency
                   14.2    2.0 1334.7 ^ unpacker.offset_select[9]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -33.0 1301.7   clock uncertainty
                          33.7 1335.4   clock reconvergence pessimism
                          -9.7 1325.7   library setup time
                               1325.7   data required time
   -------------------------------------------------------------------------
                               1325.7   data required time
                               -782.6   data arrival time
   -------------------------------------------------------------------------
                                543.1   slack (MET)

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
        3    2.7   22.3   35.7  260.1 ^ unpacker.offset_select[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        7    6.9   35.0   16.9  277.0 v _316150_/Y (INVx1_ASAP7_75t_SL)
        1    0.9   15.4   15.7  292.7 ^ _317449_/Y (NAND2x1_ASAP7_75t_R)
        1    0.6    8.8    8.1  300.8 v _317453_/Y (AOI21x1_ASAP7_75t_R)
                    8.8    0.0  300.9 v unpacker.offset_select[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                300.9   data arrival time
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   17.4    3.6  261.7 ^ unpacker.offset_select[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  269.7   clock uncertainty
                         -37.2  232.5   clock reconvergence pessimism
                           5.9  238.4   library hold time
                                238.4   data required time
   -------------------------------------------------------------------------
                                238.4   data required time
                               -300.9   data arrival time
   -------------------------------------------------------------------------
                                 62.5   slack (MET)

RTL after release 1.0
---------------------

In the setup path at SS above, the decoder of the next one-hot pointer
(``_317364_`` to ``_317369_``) takes 215.9 ps after the pick of the end
position. The RTL after release 1.0 decodes the five candidate end
positions ahead of the pick, which takes that decoder out of the loop (see
the run record on the RTL changes for setup). On synthesized netlists
without wires the loop went from +235.7 to +384.2 ps at SS. No layout has
been timed on that RTL yet.
