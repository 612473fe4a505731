Worst paths of the sign-off run
===============================

The worst setup path and the least hold path of the whole sign-off run on
the layout of commit 78f24a6 (``runs/signoff.rst``), as sign-off's timer
reported them. Setup binds on the SRAM read at the slow corner, where the
macro's clock-to-output is 6.84 ns. Hold binds on a Gray pointer bit into
its synchronizer in ``shift`` at the fast corner, where all three clocks run
in step.

Setup, ``func``, slow corner::

    Startpoint: u_fft.bank[0].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_fft.bank[0].read_word[33]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   29.6747    0.0695    0.0423    0.0423 ^ core_clk (in)
         1   59.8420    0.0441    0.1335    0.1759 ^ core_clk_trunk_34056/X (sg13g2_buf_16)
         1   68.6767    0.0462    0.1352    0.3111 ^ core_clk_trunk_34057/X (sg13g2_buf_16)
         1   53.6012    0.0416    0.1352    0.4463 ^ core_clk_trunk_34058/X (sg13g2_buf_16)
         1   55.3974    0.0418    0.1285    0.5748 ^ core_clk_trunk_34059/X (sg13g2_buf_16)
         1   67.1056    0.0455    0.1328    0.7075 ^ core_clk_trunk_34060/X (sg13g2_buf_16)
         1   67.9763    0.0452    0.1370    0.8446 ^ core_clk_trunk_34061/X (sg13g2_buf_16)
         5  554.0395    0.2174    0.2124    1.0570 ^ core_clk_trunk_34062/X (sg13g2_buf_16)
         3  150.7947    0.0889    0.3894    1.4464 ^ clkbuf_1_0__f_core_clk_trunk_33792/X (sg13g2_buf_16)
         1   10.5293    0.0321    0.1622    1.6085 ^ clkbuf_4_4_0_core_clk_trunk_33792/X (sg13g2_buf_8)
         2   77.6602    0.0782    0.1419    1.7505 ^ clkbuf_5_5_0_core_clk_trunk_33792/X (sg13g2_buf_8)
         2   82.1424    0.0834    0.1738    1.9243 ^ clkbuf_6_11__f_core_clk_trunk_33792/X (sg13g2_buf_8)
         4  326.7098    0.1499    0.2125    2.1367 ^ clkbuf_leaf_11_core_clk_trunk_33792/X (sg13g2_buf_16)
                        0.2117    0.0295    2.1663 ^ u_fft.bank[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1   16.6574    0.0849    6.8400    9.0063 ^ u_fft.bank[0].u_sram.u_macro/A_DOUT[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1   71.7300    0.0750    0.1556    9.1618 ^ rebuffer18435/X (sg13g2_buf_8)
                        0.0773    0.0109    9.1727 ^ u_fft.bank[0].read_word[33]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.1727   data arrival time
    
                                  7.8430    7.8430   clock core_clk (rise edge)
                                  0.0000    7.8430   clock source latency
         1   29.6747    0.0695    0.0383    7.8813 ^ core_clk (in)
         1   59.8420    0.0441    0.1208    8.0021 ^ core_clk_trunk_34056/X (sg13g2_buf_16)
         1   68.6767    0.0462    0.1224    8.1245 ^ core_clk_trunk_34057/X (sg13g2_buf_16)
         1   53.6012    0.0416    0.1223    8.2468 ^ core_clk_trunk_34058/X (sg13g2_buf_16)
         1   55.3974    0.0418    0.1162    8.3630 ^ core_clk_trunk_34059/X (sg13g2_buf_16)
         1   67.1056    0.0455    0.1201    8.4831 ^ core_clk_trunk_34060/X (sg13g2_buf_16)
         1   67.9763    0.0452    0.1240    8.6071 ^ core_clk_trunk_34061/X (sg13g2_buf_16)
         5  554.0395    0.2174    0.1922    8.7993 ^ core_clk_trunk_34062/X (sg13g2_buf_16)
         1  119.6875    0.0746    0.3529    9.1522 ^ clkbuf_leaf_3_core_clk_trunk_33792/X (sg13g2_buf_16)
         1   22.6908    0.1571    0.2705    9.4227 ^ u_fft.u_datapath_gate.u_gate/GCLK (sg13g2_slgcp_1)
         2   35.5504    0.0532    0.0748    9.4975 v clkbuf_0_u_fft__00257_/Y (sg13g2_inv_8)
         1  116.4583    0.0572    0.1282    9.6257 v clkbuf_2_1_0_u_fft__00257_/X (sg13g2_buf_16)
         2   98.0341    0.0582    0.0908    9.7166 ^ clkbuf_3_1_0_u_fft__00257_/Y (sg13g2_inv_16)
         5  194.0461    0.0955    0.1542    9.8707 ^ clkbuf_4_3_0_u_fft__00257_/X (sg13g2_buf_16)
         6  117.5138    0.0991    0.1196    9.9904 v clkbuf_5_18__f_u_fft__00257_/Y (sg13g2_inv_8)
         7   42.8217    0.0876    0.1014   10.0917 ^ clkbuf_leaf_122_u_fft__00257_/Y (sg13g2_inv_4)
                        0.0877    0.0029   10.0947 ^ u_fft.bank[0].read_word[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2350    9.8597   clock uncertainty
                                  0.1007    9.9603   clock reconvergence pessimism
                                 -0.3248    9.6355   library setup time
                                            9.6355   data required time
    -------------------------------------------------------------------------------------
                                            9.6355   data required time
                                           -9.1727   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4628   slack (MET)
Hold, ``shift``, fast corner::

    Startpoint: u_ingress.write_gray[2]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by fe_aclk)
    Endpoint: u_ingress.g_write_sync[2].u_sync.first_stage$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock fe_aclk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    8.2204    0.0168    0.0049    0.0049 ^ fe_aclk (in)
         1    6.4635    0.0166    0.0503    0.0551 ^ fe_aclk_balance_34091/X (sg13g2_buf_4)
         1    4.9113    0.0157    0.0503    0.1055 ^ fe_aclk_balance_34090/X (sg13g2_buf_4)
         1    5.4218    0.0159    0.0495    0.1550 ^ fe_aclk_balance_34089/X (sg13g2_buf_4)
         1    5.4618    0.0160    0.0498    0.2048 ^ fe_aclk_balance_34088/X (sg13g2_buf_4)
         1    4.3347    0.0153    0.0495    0.2544 ^ fe_aclk_balance_34087/X (sg13g2_buf_4)
         1    5.6843    0.0161    0.0496    0.3040 ^ fe_aclk_balance_34086/X (sg13g2_buf_4)
         1    4.2782    0.0153    0.0494    0.3534 ^ fe_aclk_balance_34085/X (sg13g2_buf_4)
         1    4.8403    0.0156    0.0492    0.4026 ^ fe_aclk_balance_34084/X (sg13g2_buf_4)
         1    6.6568    0.0166    0.0505    0.4530 ^ fe_aclk_balance_34083/X (sg13g2_buf_4)
         1    4.3488    0.0153    0.0497    0.5027 ^ fe_aclk_balance_34082/X (sg13g2_buf_4)
         1    4.2992    0.0153    0.0490    0.5517 ^ fe_aclk_balance_34081/X (sg13g2_buf_4)
         1    6.2030    0.0164    0.0499    0.6015 ^ fe_aclk_balance_34080/X (sg13g2_buf_4)
         1    4.9176    0.0157    0.0500    0.6515 ^ fe_aclk_balance_34079/X (sg13g2_buf_4)
         1   67.9374    0.0563    0.0713    0.7229 ^ fe_aclk_balance_34078/X (sg13g2_buf_4)
         4  243.2521    0.0534    0.0536    0.7765 v clkbuf_0_fe_aclk/Y (sg13g2_inv_16)
         4  210.5523    0.0561    0.0745    0.8510 ^ clkbuf_2_3_0_fe_aclk/Y (sg13g2_inv_16)
         6  164.2937    0.0373    0.0480    0.8989 v clkbuf_4_15__f_fe_aclk/Y (sg13g2_inv_16)
         8   34.6913    0.0203    0.0282    0.9271 ^ clkbuf_leaf_106_fe_aclk/Y (sg13g2_inv_8)
                        0.0207    0.0021    0.9293 ^ u_ingress.write_gray[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
         3   12.5558    0.0384    0.1394    1.0686 v u_ingress.write_gray[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                        0.0384    0.0004    1.0691 v u_ingress.g_write_sync[2].u_sync.first_stage$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.0691   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   29.1908    0.0290    0.0192    0.0192 ^ core_clk (in)
         1   52.8938    0.0177    0.0523    0.0716 ^ core_clk_trunk_34056/X (sg13g2_buf_16)
         1   59.8353    0.0182    0.0617    0.1332 ^ core_clk_trunk_34057/X (sg13g2_buf_16)
         1   47.9902    0.0171    0.0626    0.1958 ^ core_clk_trunk_34058/X (sg13g2_buf_16)
         1   49.4015    0.0169    0.0591    0.2549 ^ core_clk_trunk_34059/X (sg13g2_buf_16)
         1   58.6008    0.0179    0.0608    0.3157 ^ core_clk_trunk_34060/X (sg13g2_buf_16)
         1   59.2850    0.0174    0.0627    0.3783 ^ core_clk_trunk_34061/X (sg13g2_buf_16)
         5  464.6919    0.0410    0.0785    0.4569 ^ core_clk_trunk_34062/X (sg13g2_buf_16)
         5  220.7190    0.0505    0.2048    0.6616 ^ clkbuf_leaf_0_core_clk_trunk_33792/X (sg13g2_buf_16)
         3   53.7372    0.0205    0.0947    0.7563 ^ clkbuf_leaf_4_core_clk_trunk_33792/X (sg13g2_buf_16)
         4  238.6636    0.0358    0.0628    0.8191 ^ clkbuf_5_4_0_core_clk_trunk_33792/X (sg13g2_buf_16)
         5  114.8477    0.0287    0.1076    0.9267 ^ clkbuf_6_7_0_core_clk_trunk_33792/X (sg13g2_buf_16)
         7   54.0827    0.0266    0.0745    1.0011 ^ clkbuf_7_30__f_core_clk_trunk_33792/X (sg13g2_buf_8)
         8   37.8030    0.0351    0.0804    1.0815 ^ clkbuf_leaf_183_core_clk_trunk_33792/X (sg13g2_buf_4)
                        0.0352    0.0013    1.0828 ^ u_ingress.g_write_sync[2].u_sync.first_stage$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1328   clock uncertainty
                                  0.0000    1.1328   clock reconvergence pessimism
                                 -0.0964    1.0364   library hold time
                                            1.0364   data required time
    -------------------------------------------------------------------------------------
                                            1.0364   data required time
                                           -1.0691   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0326   slack (MET)
