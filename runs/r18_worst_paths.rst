Worst paths of the whole sign-off runs
======================================

The worst path of each of sign-off's own timing reports named below
(``timing/func/CORNER/setup.rpt`` and ``hold.rpt`` in each level's run
folder), as written, from the whole runs of r18 on the builds of commit
1885e4a.

rx_core, setup, func, slow_1p08V_125C
-------------------------------------

::

    Startpoint: g_lane[2].u_lane.fold_landing_q$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_lane[2].u_lane.energy[15]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  238.3200    0.3885    0.2990    0.2990 ^ core_clk (in)
         1  151.9647    0.0874    0.2709    0.5699 ^ delaybuf_14_core_clk/X (sg13g2_buf_16)
         1  143.1471    0.0756    0.2338    0.8037 ^ delaybuf_15_core_clk/X (sg13g2_buf_16)
         1   19.3845    0.0320    0.1750    0.9787 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
         2   50.7120    0.0403    0.1118    1.0904 ^ clkbuf_0_core_clk_regs/X (sg13g2_buf_16)
         2  124.6868    0.0670    0.1320    1.2224 ^ clkbuf_1_0_0_core_clk_regs/X (sg13g2_buf_16)
         2   79.8844    0.0507    0.1711    1.3935 ^ clkbuf_2_1_0_core_clk_regs/X (sg13g2_buf_16)
         2  138.3945    0.0729    0.1559    1.5494 ^ clkbuf_3_3_0_core_clk_regs/X (sg13g2_buf_16)
         4  104.4226    0.0610    0.1847    1.7341 ^ clkbuf_4_7_0_core_clk_regs/X (sg13g2_buf_16)
         5  174.9721    0.0875    0.1654    1.8995 ^ clkbuf_6_30__f_core_clk_regs/X (sg13g2_buf_16)
         8   44.8973    0.0408    0.1792    2.0787 ^ clkbuf_leaf_214_core_clk_regs/X (sg13g2_buf_16)
                        0.0411    0.0048    2.0835 ^ g_lane[2].u_lane.fold_landing_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   23.6557    0.1672    0.4251    2.5086 ^ g_lane[2].u_lane.fold_landing_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8  166.7690    0.5341    0.5325    3.0411 ^ fanout16499/X (sg13g2_buf_2)
         7  148.5860    0.4775    0.6661    3.7072 ^ place15642/X (sg13g2_buf_2)
         1    7.7124    0.1771    0.3478    4.0551 v g_lane[2].u_lane.rxfoldlane_cell_319/Y (sg13g2_nand3_1)
         7  111.8999    0.3632    0.3779    4.4330 ^ g_lane[2].u_lane.rxfoldlane_cell_322/Y (sg13g2_nand2_2)
         4   77.7330    0.4959    0.5690    5.0020 ^ place14215/X (sg13g2_buf_1)
         7  104.9893    0.3412    0.5125    5.5145 ^ place14214/X (sg13g2_buf_2)
         4   79.3008    0.5065    0.5585    6.0730 ^ place14213/X (sg13g2_buf_1)
         2   23.4139    0.2957    0.4853    6.5583 v g_lane[2].u_lane.rxfoldlane_cell_515/Y (sg13g2_xnor2_1)
         1    3.2308    0.1221    0.1726    6.7309 ^ g_lane[2].u_lane.rxfoldlane_cell_521/Y (sg13g2_nor2_1)
         2    7.3375    0.0631    0.0977    6.8286 v g_lane[2].u_lane.rxfoldlane_cell_522/Y (sg13g2_inv_1)
         3   11.4935    0.1027    0.1108    6.9394 ^ g_lane[2].u_lane.rxfoldlane_cell_525/Y (sg13g2_nand2_1)
         3   17.8737    0.2556    0.3225    7.2619 ^ g_lane[2].u_lane.rxfoldlane_cell_526/Y (sg13g2_nor2b_1)
         2   12.8028    0.2188    0.3096    7.5715 v g_lane[2].u_lane.rxfoldlane_cell_644/Y (sg13g2_nand3_1)
         2   11.0315    0.0832    0.1174    7.6889 ^ g_lane[2].u_lane.rxfoldlane_cell_646/Y (sg13g2_nand2_2)
         2   12.0308    0.2034    0.2165    7.9055 v g_lane[2].u_lane.rxfoldlane_cell_647/Y (sg13g2_nand3_1)
         2   10.4732    0.0791    0.1126    8.0181 ^ g_lane[2].u_lane.rxfoldlane_cell_649/Y (sg13g2_nand2_2)
         2   10.0745    0.1758    0.1940    8.2120 v g_lane[2].u_lane.rxfoldlane_cell_650/Y (sg13g2_nand3_1)
         2   10.3240    0.0740    0.1057    8.3178 ^ g_lane[2].u_lane.rxfoldlane_cell_654/Y (sg13g2_nand2_2)
         1    6.6280    0.0618    0.0859    8.4037 v g_lane[2].u_lane.rxfoldlane_cell_656/Y (sg13g2_nand2_2)
         1    4.1705    0.0664    0.0533    8.4570 ^ g_lane[2].u_lane.rxfoldlane_cell_657/Y (sg13g2_nand2_2)
         1   93.4061    0.8705    0.7195    9.1765 v g_lane[2].u_lane.rxfoldlane_cell_660/Y (sg13g2_nand2_1)
         1   35.0492    0.0778    0.3879    9.5644 v place13349/X (sg13g2_buf_8)
                        0.0778    0.0034    9.5678 v g_lane[2].u_lane.energy[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            9.5678   data arrival time
    
                                  7.3000    7.3000   clock core_clk (rise edge)
                                  0.0000    7.3000   clock source latency
         2  238.3200    0.3885    0.2706    7.5706 ^ core_clk (in)
         1  151.9647    0.0874    0.2451    7.8157 ^ delaybuf_14_core_clk/X (sg13g2_buf_16)
         1  143.1471    0.0756    0.2115    8.0272 ^ delaybuf_15_core_clk/X (sg13g2_buf_16)
         1   19.3845    0.0320    0.1583    8.1855 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
         2   50.7120    0.0403    0.1011    8.2866 ^ clkbuf_0_core_clk_regs/X (sg13g2_buf_16)
         2  124.6868    0.0670    0.1194    8.4060 ^ clkbuf_1_0_0_core_clk_regs/X (sg13g2_buf_16)
         2   73.5012    0.0487    0.1483    8.5543 ^ clkbuf_2_0_0_core_clk_regs/X (sg13g2_buf_16)
         2  104.3024    0.0599    0.1316    8.6859 ^ clkbuf_3_1_0_core_clk_regs/X (sg13g2_buf_16)
         4  126.6831    0.0686    0.1554    8.8413 ^ clkbuf_4_3_0_core_clk_regs/X (sg13g2_buf_16)
         5  120.4068    0.0668    0.1464    8.9877 ^ clkbuf_6_12__f_core_clk_regs/X (sg13g2_buf_16)
         8   40.8216    0.0382    0.1250    9.1127 ^ clkbuf_leaf_54_core_clk_regs/X (sg13g2_buf_16)
                        0.0382    0.0006    9.1134 ^ g_lane[2].u_lane.energy[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    8.9134   clock uncertainty
                                  0.1164    9.0298   clock reconvergence pessimism
                                 -0.3555    8.6743   library setup time
                                            8.6743   data required time
    -------------------------------------------------------------------------------------
                                            8.6743   data required time
                                           -9.5678   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.8935   slack (VIOLATED)

rx_core, hold, func, fast_1p32V_m40C
------------------------------------

::

    Startpoint: g_lane[0].u_lane.hold_q[9]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_lane[0].u_lane.write_data_q[10]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  199.0014    0.1313    0.1152    0.1152 ^ core_clk (in)
         2   91.8931    0.0299    0.0936    0.2088 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
         4  278.3823    0.0275    0.0607    0.2695 ^ clkbuf_1_1_0_core_clk/X (sg13g2_buf_16)
         3  122.9626    0.0309    0.1661    0.4355 ^ clkbuf_leaf_6_core_clk/X (sg13g2_buf_16)
         1   19.6153    0.0585    0.0965    0.5320 ^ g_lane[0].u_lane.u_hold_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2   78.8536    0.0234    0.0631    0.5951 ^ clkbuf_0_g_lane[0].u_lane.hold_clock/X (sg13g2_buf_16)
         4   96.8808    0.0238    0.0523    0.6474 ^ clkbuf_1_0_0_g_lane[0].u_lane.hold_clock/X (sg13g2_buf_16)
         4   31.4916    0.0155    0.0538    0.7012 ^ clkbuf_3_1__f_g_lane[0].u_lane.hold_clock/X (sg13g2_buf_16)
                        0.0155    0.0012    0.7024 ^ g_lane[0].u_lane.hold_q[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    9.1155    0.0313    0.1311    0.8334 v g_lane[0].u_lane.hold_q[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0313    0.0006    0.8340 v g_lane[0].u_lane.write_data_q[10]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                            0.8340   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  199.0014    0.1313    0.1081    0.1081 ^ core_clk (in)
         1  125.2758    0.0274    0.0954    0.2035 ^ delaybuf_14_core_clk/X (sg13g2_buf_16)
         1  118.3477    0.0249    0.1180    0.3215 ^ delaybuf_15_core_clk/X (sg13g2_buf_16)
         1   21.1057    0.0154    0.0882    0.4097 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
         2   51.5952    0.0176    0.0496    0.4593 ^ clkbuf_0_core_clk_regs/X (sg13g2_buf_16)
         2  117.5012    0.0213    0.0536    0.5129 ^ clkbuf_1_1_0_core_clk_regs/X (sg13g2_buf_16)
         2   68.0540    0.0208    0.0873    0.6001 ^ clkbuf_2_3_0_core_clk_regs/X (sg13g2_buf_16)
         2   70.2836    0.0197    0.0634    0.6635 ^ clkbuf_3_7_0_core_clk_regs/X (sg13g2_buf_16)
         4  109.4835    0.0267    0.0674    0.7309 ^ clkbuf_4_15_0_core_clk_regs/X (sg13g2_buf_16)
         4  154.3590    0.0309    0.0659    0.7969 ^ clkbuf_6_63__f_core_clk_regs/X (sg13g2_buf_16)
         2    8.6007    0.0134    0.0813    0.8782 ^ clkbuf_leaf_191_core_clk_regs/X (sg13g2_buf_16)
                        0.0134    0.0003    0.8785 ^ g_lane[0].u_lane.write_data_q[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9285   clock uncertainty
                                  0.0000    0.9285   clock reconvergence pessimism
                                 -0.0963    0.8323   library hold time
                                            0.8323   data required time
    -------------------------------------------------------------------------------------
                                            0.8323   data required time
                                           -0.8340   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0017   slack (MET)

sindhu_tdoa, setup, func, slow_1p08V_125C
-----------------------------------------

::

    Startpoint: spi_miso_out$_DFF_NN0_
                (rising edge-triggered flip-flop clocked by spi_sck')
    Endpoint: scan_lockup_0_2 (negative level-sensitive latch clocked by spi_sck)
    Path Group: spi_sck
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                 25.0000   25.0000   clock spi_sck' (rise edge)
                                  0.0000   25.0000   clock source latency
         2  232.7840    0.3080    0.2463   25.2463 v spi_sck (in)
         2  161.4085    0.4695    0.9823   26.2286 v u_pad_spi_sck/p2c (sg13g2_IOPadIn)
         1   17.3199    0.1336    0.4552   26.6838 v u_clock_reset.u_spi_clk_mux.u_cell/X (sg13g2_mux2_1)
         3  186.2535    0.0848    0.1949   26.8787 v spi_tree_root/X (sg13g2_buf_16)
         8  198.3847    0.0893    0.2292   27.1079 v spi_tree_branch_2/X (sg13g2_buf_16)
         8   42.7408    0.0383    0.1699   27.2777 v spi_tree_leaf_23/X (sg13g2_buf_16)
         1   36.3698    0.2333    0.2051   27.4828 ^ _25150_/Y (sg13g2_inv_1)
         2   56.5814    0.0517    0.2119   27.6947 ^ clkbuf_0__00443_/X (sg13g2_buf_16)
         1   15.8973    0.0290    0.1130   27.8077 ^ clkbuf_1_1__f__00443_/X (sg13g2_buf_16)
                        0.0290    0.0011   27.8088 ^ spi_miso_out$_DFF_NN0_/CLK (sg13g2_sdfrbpq_2)
         2  139.8329    0.4573    0.6812   28.4900 ^ spi_miso_out$_DFF_NN0_/Q (sg13g2_sdfrbpq_2)
                        0.4574    0.0061   28.4961 ^ scan_lockup_0_2/D (sg13g2_dllrq_1)
                                           28.4961   data arrival time
    
                                 25.0000   25.0000   clock spi_sck (fall edge)
                                  0.0000   25.0000   clock source latency
         2  196.9440    0.2636    0.1910   25.1910 v spi_sck (in)
         2  161.4085    0.4693    0.8645   26.0556 v u_pad_spi_sck/p2c (sg13g2_IOPadIn)
         1   17.3199    0.1162    0.4118   26.4674 v u_clock_reset.u_spi_clk_mux.u_cell/X (sg13g2_mux2_1)
         3  186.2535    0.0840    0.1687   26.6361 v spi_tree_root/X (sg13g2_buf_16)
         8  184.7180    0.0836    0.2183   26.8544 v spi_tree_branch_3/X (sg13g2_buf_16)
         8   46.6798    0.0392    0.1409   26.9953 v spi_tree_leaf_22/X (sg13g2_buf_16)
                        0.0392    0.0024   26.9977 v scan_lockup_0_2/GATE_N (sg13g2_dllrq_1)
                                 -1.0000   25.9977   clock uncertainty
                                  0.2426   26.2403   clock reconvergence pessimism
                                  2.2559   28.4961   time borrowed from endpoint
                                           28.4961   data required time
    -------------------------------------------------------------------------------------
                                           28.4961   data required time
                                          -28.4961   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0000   slack (MET)

sindhu_tdoa, hold, func, fast_1p32V_m40C
----------------------------------------

::

    Startpoint: u_host.push_report[70]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_host.u_report_queue.u_report_hi.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  196.2620    0.1356    0.0913    0.0913 ^ core_clk (in)
         1   36.8259    0.0578    0.0548    0.1461 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         2   72.9632    0.0211    0.0580    0.2041 ^ wire11581/X (sg13g2_buf_16)
         1   20.6909    0.0136    0.0473    0.2514 ^ wire11389/X (sg13g2_buf_16)
         2   39.2935    0.0207    0.0468    0.2982 ^ wire11584/X (sg13g2_buf_8)
         1  147.8153    0.0522    0.0610    0.3592 ^ wire11583/X (sg13g2_buf_8)
         1   46.7890    0.0209    0.1108    0.4700 ^ wire11582/X (sg13g2_buf_16)
         1   20.1422    0.0135    0.0485    0.5185 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
         2   50.3910    0.0164    0.0425    0.5610 ^ clkbuf_0_core_clk_in_regs/X (sg13g2_buf_16)
         1   44.3984    0.0167    0.0529    0.6139 ^ clkbuf_1_0_0_core_clk_in_regs/X (sg13g2_buf_16)
         2   72.1640    0.0196    0.0516    0.6654 ^ clkbuf_1_0_1_core_clk_in_regs/X (sg13g2_buf_16)
         1   40.5391    0.0164    0.0538    0.7192 ^ clkbuf_2_0_0_core_clk_in_regs/X (sg13g2_buf_16)
         2   79.2513    0.0212    0.0526    0.7718 ^ clkbuf_2_0_1_core_clk_in_regs/X (sg13g2_buf_16)
         2   48.0888    0.0174    0.0525    0.8244 ^ clkbuf_3_1_0_core_clk_in_regs/X (sg13g2_buf_16)
         2   63.0050    0.0192    0.0504    0.8748 ^ clkbuf_4_3_0_core_clk_in_regs/X (sg13g2_buf_16)
         2   57.6910    0.0187    0.0524    0.9272 ^ clkbuf_5_6_0_core_clk_in_regs/X (sg13g2_buf_16)
         4   94.9717    0.0242    0.0526    0.9798 ^ clkbuf_6_12__f_core_clk_in_regs/X (sg13g2_buf_16)
         7   35.3428    0.0159    0.0503    1.0301 ^ clkbuf_leaf_95_core_clk_in_regs/X (sg13g2_buf_16)
                        0.0159    0.0011    1.0312 ^ u_host.push_report[70]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         4   72.4657    0.1593    0.2199    1.2511 v u_host.push_report[70]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1  120.4785    0.2588    0.2419    1.4930 v place10865/X (sg13g2_buf_1)
         1    8.0882    0.0300    0.1250    1.6179 v place10864/X (sg13g2_buf_1)
                        0.0400    0.0005    1.6184 v u_host.u_report_queue.u_report_hi.u_macro/A_DIN[6] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                            1.6184   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ core_clk (in)
         1   36.8259    0.0584    0.0606    0.1819 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         2   72.9632    0.0211    0.0643    0.2462 ^ wire11581/X (sg13g2_buf_16)
         1   20.6909    0.0136    0.0523    0.2985 ^ wire11389/X (sg13g2_buf_16)
         2   39.2935    0.0207    0.0517    0.3502 ^ wire11584/X (sg13g2_buf_8)
         1  147.8153    0.0522    0.0675    0.4177 ^ wire11583/X (sg13g2_buf_8)
         1   46.7890    0.0209    0.1224    0.5401 ^ wire11582/X (sg13g2_buf_16)
         1   20.1422    0.0135    0.0536    0.5936 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
         2   50.3910    0.0164    0.0470    0.6406 ^ clkbuf_0_core_clk_in_regs/X (sg13g2_buf_16)
         1   44.9273    0.0167    0.0584    0.6990 ^ clkbuf_1_1_0_core_clk_in_regs/X (sg13g2_buf_16)
         2   51.4174    0.0172    0.0572    0.7563 ^ clkbuf_1_1_1_core_clk_in_regs/X (sg13g2_buf_16)
         1   40.2011    0.0162    0.0573    0.8136 ^ clkbuf_2_3_0_core_clk_in_regs/X (sg13g2_buf_16)
         2   78.0165    0.0203    0.0566    0.8702 ^ clkbuf_2_3_1_core_clk_in_regs/X (sg13g2_buf_16)
         2   51.7564    0.0178    0.0613    0.9315 ^ clkbuf_3_6_0_core_clk_in_regs/X (sg13g2_buf_16)
         2   65.4156    0.0184    0.0559    0.9874 ^ clkbuf_4_12_0_core_clk_in_regs/X (sg13g2_buf_16)
         2   50.4318    0.0180    0.0631    1.0505 ^ clkbuf_5_24_0_core_clk_in_regs/X (sg13g2_buf_16)
         4  195.9809    0.0337    0.0624    1.1128 ^ clkbuf_6_49__f_core_clk_in_regs/X (sg13g2_buf_16)
         7   75.5278    0.0232    0.1087    1.2215 ^ clkbuf_leaf_198_core_clk_in_regs/X (sg13g2_buf_16)
         1   37.7486    0.0209    0.0665    1.2881 ^ far_sink_buffer_211597/X (sg13g2_buf_8)
                        0.0329    0.0074    1.2954 ^ u_host.u_report_queue.u_report_hi.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  0.0500    1.3454   clock uncertainty
                                 -0.0797    1.2658   clock reconvergence pessimism
                                  0.3406    1.6063   library hold time
                                            1.6063   data required time
    -------------------------------------------------------------------------------------
                                            1.6063   data required time
                                           -1.6184   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0121   slack (MET)
