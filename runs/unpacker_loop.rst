Unpacker pointer loop, run 11
=============================

The bit pointer (``unpacker.offset`` and its one-hot copy
``unpacker.offset_select``), the window shift, the field-length decision and
the pointer add form a loop of one cycle. ``make unpacker-loop`` times every
path from the 37 pointer flops back to their own inputs on run 11's final
database, with sign-off's extracted parasitics, the functional constraints
and their derates.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +121.8 ps to ``unpacker.offset_select[18]``
     - +120.3 ps to ``unpacker.offset_select[11]``
   * - FF
     - +606.1 ps to ``unpacker.offset_select[10]``
     - +55.5 ps to ``unpacker.offset_select[11]``

The worst setup path at SS and the worst hold path at FF follow, as the
check wrote them to ``build/adec/checks/unpacker_loop_SS.txt`` and
``unpacker_loop_FF.txt``. The clock tree's buffers between the ``clk`` pin
and each flop are left out of the excerpts.

Setup at SS::

   Startpoint: unpacker.offset_select[0]$_SDFFE_PP1P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: unpacker.offset_select[18]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   31.0    5.6  389.2 ^ unpacker.offset_select[0]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
        4    4.9   72.4   91.2  480.4 ^ unpacker.offset_select[0]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
        3    4.2   59.4   51.6  532.0 v _302967_/Y (INVx1_ASAP7_75t_R)
        1    0.6   17.3   55.9  587.9 v _303421_/Y (AO22x1_ASAP7_75t_R)
        1    1.1   19.7   35.6  623.5 v _303424_/Y (OR4x1_ASAP7_75t_SL)
        1    0.5   17.1   16.1  639.6 ^ _303425_/Y (NOR2x1_ASAP7_75t_R)
        2    8.2   69.5   56.2  695.8 ^ _303426_/Y (AND2x2_ASAP7_75t_R)
        1    0.6   23.7   31.3  727.2 v _303427_/Y (NOR2x1_ASAP7_75t_R)
        2    2.1   36.3   26.9  754.0 ^ _303428_/Y (INVx1_ASAP7_75t_R)
        1    1.0   33.8   20.5  774.5 v _303850_/Y (OAI21x1_ASAP7_75t_R)
        5    7.3  114.6   66.9  841.4 ^ _303854_/Y (NOR2x1_ASAP7_75t_R)
        2    3.1   58.2   55.3  896.6 v _303897_/Y (INVx1_ASAP7_75t_R)
       10   13.8   98.6   53.9  950.5 ^ _303898_/Y (NOR2x2_ASAP7_75t_L)
        1    1.3   35.1   39.2  989.7 v _304074_/Y (NAND2x1_ASAP7_75t_R)
        1    1.0   38.2   18.8 1008.5 ^ _304075_/Y (OAI21x1_ASAP7_75t_R)
        2    2.5   34.4   32.4 1040.9 v _304076_/Y (NOR2x1_ASAP7_75t_R)
        5    9.6  155.6   81.8 1122.7 ^ _304213_/Y (NAND2x1_ASAP7_75t_R)
        4    6.4  107.4  110.5 1233.2 v _304226_/Y (NOR3x1_ASAP7_75t_R)
        1    1.0   55.0   45.0 1278.2 ^ _304281_/Y (NAND3x1_ASAP7_75t_R)
        1    1.0   33.9   23.5 1301.7 v _304282_/Y (AOI21x1_ASAP7_75t_R)
                   33.9    0.1 1301.8 v unpacker.offset_select[18]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                               1301.8   data arrival time
                        1111.0 1111.0   clock clk (rise edge)
                           0.0 1111.0   clock source latency
                   19.0    0.6 1437.4 ^ unpacker.offset_select[18]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -33.0 1404.4   clock uncertainty
                          38.7 1443.1   clock reconvergence pessimism
                         -19.5 1423.6   library setup time
                               1423.6   data required time
   -------------------------------------------------------------------------
                               1423.6   data required time
                               -1301.8   data arrival time
   -------------------------------------------------------------------------
                                121.8   slack (MET)

Hold at FF::

   Startpoint: unpacker.offset_select[11]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: unpacker.offset_select[11]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   14.4    1.9  231.7 ^ unpacker.offset_select[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1   13.4   30.6  262.3 ^ unpacker.offset_select[11]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        5    4.9   28.2   15.8  278.1 v _302715_/Y (INVx1_ASAP7_75t_R)
        1    1.1   13.4   14.8  293.0 ^ _304259_/Y (NAND2x1_ASAP7_75t_R)
        1    0.7    8.9    7.9  300.9 v _304261_/Y (AOI21x1_ASAP7_75t_R)
                    8.9    0.0  300.9 v unpacker.offset_select[11]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                300.9   data arrival time
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
                   16.1    2.4  270.2 ^ unpacker.offset_select[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  278.2   clock uncertainty
                         -38.4  239.7   clock reconvergence pessimism
                           5.7  245.4   library hold time
                                245.4   data required time
   -------------------------------------------------------------------------
                                245.4   data required time
                               -300.9   data arrival time
   -------------------------------------------------------------------------
                                 55.5   slack (MET)
