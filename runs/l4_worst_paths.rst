Worst paths of the derivative's sign-off run
============================================

The worst setup path and the least hold path of the derivative's whole
sign-off run in ``make signoff`` on the fourth layout of its first pass
(``runs/signoff.rst``, section Four-lane derivative), as sign-off's timer
reported them. Setup binds on an FFT bank's SRAM read at the slow corner, as
on ``fallow_fac``: the macro's clock-to-output is 6.82 ns, its clock pin is
reached at 2.57 ns and the read register, behind the FFT datapath's clock
gate, at 2.27 ns after the period. Hold binds on lane 2's coefficient SRAM at
the fast corner, in both modes, on its memory enable, which has no padding:
the SRAM asks 0.137 ns of hold and its clock pin is reached 0.067 ns after
the enable's register.

Setup, ``func``, slow corner::

    Startpoint: u_fft.bank[2].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_fft.bank[2].read_word[61]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   27.8653    0.0668    0.0387    0.0387 ^ core_clk (in)
         1   57.4228    0.0433    0.1312    0.1698 ^ core_clk_trunk_36232/X (sg13g2_buf_16)
         1   67.7722    0.0459    0.1343    0.3042 ^ core_clk_trunk_36233/X (sg13g2_buf_16)
         1   65.7502    0.0451    0.1362    0.4403 ^ core_clk_trunk_36234/X (sg13g2_buf_16)
         1   63.3534    0.0445    0.1392    0.5795 ^ core_clk_trunk_36235/X (sg13g2_buf_16)
         1   66.0104    0.0452    0.1370    0.7166 ^ core_clk_trunk_36236/X (sg13g2_buf_16)
         1   59.3744    0.0433    0.1365    0.8531 ^ core_clk_trunk_36237/X (sg13g2_buf_16)
         3  472.6030    0.1888    0.2003    1.0534 ^ core_clk_trunk_36238/X (sg13g2_buf_16)
         4  234.9384    0.1205    0.3826    1.4360 ^ clkbuf_2_2__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         4  283.9819    0.1248    0.2382    1.6741 ^ clkbuf_3_4__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         1   10.1711    0.0507    0.3093    1.9834 ^ clkbuf_4_10_0_core_clk_trunk_36013/X (sg13g2_buf_4)
         1   14.0564    0.0329    0.1158    2.0992 ^ clkbuf_5_19_0_core_clk_trunk_36013/X (sg13g2_buf_8)
         2  179.6893    0.1607    0.1875    2.2867 ^ clkbuf_6_86__f_core_clk_trunk_36013/X (sg13g2_buf_8)
         2   55.8840    0.1121    0.2789    2.5656 ^ clkbuf_leaf_347_core_clk_trunk_36013/X (sg13g2_buf_4)
                        0.1501    0.0057    2.5713 ^ u_fft.bank[2].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1   12.3020    0.0821    6.8183    9.3895 ^ u_fft.bank[2].u_sram.u_macro/A_DOUT[61] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                        0.0616    0.0004    9.3899 ^ u_fft.bank[2].read_word[61]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.3899   data arrival time
    
                                  7.8430    7.8430   clock core_clk (rise edge)
                                  0.0000    7.8430   clock source latency
         1   25.5421    0.0633    0.0321    7.8751 ^ core_clk (in)
         1   55.0996    0.0425    0.1164    7.9915 ^ core_clk_trunk_36232/X (sg13g2_buf_16)
         1   65.4490    0.0452    0.1197    8.1111 ^ core_clk_trunk_36233/X (sg13g2_buf_16)
         1   63.4271    0.0444    0.1215    8.2327 ^ core_clk_trunk_36234/X (sg13g2_buf_16)
         1   61.0302    0.0438    0.1240    8.3566 ^ core_clk_trunk_36235/X (sg13g2_buf_16)
         1   63.6872    0.0446    0.1221    8.4788 ^ core_clk_trunk_36236/X (sg13g2_buf_16)
         1   57.0512    0.0425    0.1217    8.6005 ^ core_clk_trunk_36237/X (sg13g2_buf_16)
         3  465.6335    0.1865    0.1791    8.7796 ^ core_clk_trunk_36238/X (sg13g2_buf_16)
         2  200.2144    0.1043    0.2768    9.0564 ^ clkbuf_2_1__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         1    4.5731    0.0297    0.1724    9.2288 ^ clkbuf_leaf_2_core_clk_trunk_36013/X (sg13g2_buf_8)
         2   21.7218    0.1521    0.2071    9.4359 ^ u_fft.u_datapath_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1   45.4229    0.0437    0.1567    9.5926 ^ clkbuf_1_0_0_u_fft__00257_/X (sg13g2_buf_16)
         4  274.9537    0.1055    0.0806    9.6732 v clkbuf_2_0_0_u_fft__00257_/Y (sg13g2_inv_16)
         5  106.2993    0.0578    0.1987    9.8719 v clkbuf_3_2_0_u_fft__00257_/X (sg13g2_buf_16)
         6   98.5572    0.0842    0.1624   10.0343 v clkbuf_5_16__f_u_fft__00257_/X (sg13g2_buf_8)
         6   29.5742    0.0646    0.0783   10.1125 ^ clkbuf_leaf_109_u_fft__00257_/Y (sg13g2_inv_4)
                        0.0646    0.0015   10.1140 ^ u_fft.bank[2].read_word[61]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2350    9.8790   clock uncertainty
                                  0.1168    9.9957   clock reconvergence pessimism
                                 -0.3238    9.6719   library setup time
                                            9.6719   data required time
    -------------------------------------------------------------------------------------
                                            9.6719   data required time
                                           -9.3899   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2820   slack (MET)

Hold, ``func``, fast corner::

    Startpoint: u_canceller.lanes[2].lane.memory_enable$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_canceller.lanes[2].lane.coefficients.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   25.1358    0.0264    0.0141    0.0141 ^ core_clk (in)
         1   48.3595    0.0171    0.0459    0.0600 ^ core_clk_trunk_36232/X (sg13g2_buf_16)
         1   56.4912    0.0179    0.0544    0.1143 ^ core_clk_trunk_36233/X (sg13g2_buf_16)
         1   54.9026    0.0174    0.0549    0.1692 ^ core_clk_trunk_36234/X (sg13g2_buf_16)
         1   53.0193    0.0175    0.0574    0.2267 ^ core_clk_trunk_36235/X (sg13g2_buf_16)
         1   55.1069    0.0176    0.0559    0.2825 ^ core_clk_trunk_36236/X (sg13g2_buf_16)
         1   49.8930    0.0171    0.0560    0.3385 ^ core_clk_trunk_36237/X (sg13g2_buf_16)
         3  381.0559    0.0395    0.0642    0.4028 ^ core_clk_trunk_36238/X (sg13g2_buf_16)
         4  196.0109    0.0451    0.1774    0.5801 ^ clkbuf_2_2__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         3  250.5289    0.0444    0.0907    0.6708 ^ clkbuf_3_3__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         2   93.7500    0.0264    0.1086    0.7794 ^ clkbuf_4_6_0_core_clk_trunk_36013/X (sg13g2_buf_16)
         2   59.9984    0.0194    0.0570    0.8363 ^ clkbuf_5_10_0_core_clk_trunk_36013/X (sg13g2_buf_16)
         7  102.0175    0.0420    0.0625    0.8988 ^ clkbuf_6_45__f_core_clk_trunk_36013/X (sg13g2_buf_8)
         7   51.3190    0.0261    0.0692    0.9681 ^ clkbuf_7_61__f_core_clk_trunk_36013/X (sg13g2_buf_8)
         8   32.3295    0.0318    0.0692    1.0373 ^ clkbuf_leaf_677_core_clk_trunk_36013/X (sg13g2_buf_4)
                        0.0320    0.0014    1.0387 ^ u_canceller.lanes[2].lane.memory_enable$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   15.8386    0.0535    0.1482    1.1869 ^ u_canceller.lanes[2].lane.memory_enable$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0714    0.0010    1.1879 ^ u_canceller.lanes[2].lane.coefficients.u_macro/A_MEN (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                            1.1879   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   28.3919    0.0285    0.0175    0.0175 ^ core_clk (in)
         1   51.6156    0.0175    0.0517    0.0692 ^ core_clk_trunk_36232/X (sg13g2_buf_16)
         1   59.7473    0.0182    0.0618    0.1310 ^ core_clk_trunk_36233/X (sg13g2_buf_16)
         1   58.1587    0.0177    0.0622    0.1931 ^ core_clk_trunk_36234/X (sg13g2_buf_16)
         1   56.2754    0.0178    0.0653    0.2585 ^ core_clk_trunk_36235/X (sg13g2_buf_16)
         1   58.3630    0.0179    0.0635    0.3220 ^ core_clk_trunk_36236/X (sg13g2_buf_16)
         1   53.1491    0.0174    0.0636    0.3855 ^ core_clk_trunk_36237/X (sg13g2_buf_16)
         3  390.8242    0.0397    0.0727    0.4582 ^ core_clk_trunk_36238/X (sg13g2_buf_16)
         4  207.3463    0.0470    0.2008    0.6590 ^ clkbuf_2_2__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         3  258.6083    0.0454    0.1039    0.7629 ^ clkbuf_3_3__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         2   98.5732    0.0272    0.1238    0.8867 ^ clkbuf_4_6_0_core_clk_trunk_36013/X (sg13g2_buf_16)
         2   63.1327    0.0199    0.0646    0.9514 ^ clkbuf_5_10_0_core_clk_trunk_36013/X (sg13g2_buf_16)
         7  110.8334    0.0451    0.0714    1.0227 ^ clkbuf_6_45__f_core_clk_trunk_36013/X (sg13g2_buf_8)
         1    8.6034    0.0194    0.0826    1.1054 ^ clkbuf_leaf_174_core_clk_trunk_36013/X (sg13g2_buf_4)
                        0.0259    0.0005    1.1058 ^ u_canceller.lanes[2].lane.coefficients.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                  0.0500    1.1558   clock uncertainty
                                 -0.1239    1.0320   clock reconvergence pessimism
                                  0.1368    1.1687   library hold time
                                            1.1687   data required time
    -------------------------------------------------------------------------------------
                                            1.1687   data required time
                                           -1.1879   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0192   slack (MET)
