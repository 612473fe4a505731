Worst paths of the derivative's sign-off run
============================================

The worst setup path and the least hold path of the whole sign-off run on
the third layout of the derivative's first pass (``runs/signoff.rst``,
section Four-lane derivative), as sign-off's timer reported them. Setup
binds on an FFT bank's SRAM read at the slow corner, as on ``fallow_fac``:
the macro's clock-to-output is 6.84 ns, its clock pin is reached at 2.58 ns
and the read register, behind the FFT datapath's clock gate, at 2.29 ns
after the period. Hold binds on lane 2's coefficient SRAM at the fast corner,
in both modes, on its memory enable, which has no padding: the SRAM asks
0.135 ns of hold and its clock pin is reached 0.068 ns after the enable's
register.

Setup, ``func``, slow corner::

    Startpoint: u_fft.bank[2].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_fft.bank[2].read_word[3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   27.8653    0.0668    0.0387    0.0387 ^ core_clk (in)
         1   57.4395    0.0433    0.1312    0.1698 ^ core_clk_trunk_36232/X (sg13g2_buf_16)
         1   67.8361    0.0459    0.1344    0.3042 ^ core_clk_trunk_36233/X (sg13g2_buf_16)
         1   65.9279    0.0451    0.1362    0.4404 ^ core_clk_trunk_36234/X (sg13g2_buf_16)
         1   67.2765    0.0457    0.1402    0.5806 ^ core_clk_trunk_36235/X (sg13g2_buf_16)
         1   66.0309    0.0453    0.1388    0.7194 ^ core_clk_trunk_36236/X (sg13g2_buf_16)
         1   60.4480    0.0436    0.1368    0.8563 ^ core_clk_trunk_36237/X (sg13g2_buf_16)
         3  468.3514    0.1857    0.1979    1.0542 ^ core_clk_trunk_36238/X (sg13g2_buf_16)
         4  233.3390    0.1202    0.3969    1.4510 ^ clkbuf_2_2__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         4  282.2210    0.1263    0.2382    1.6892 ^ clkbuf_3_4__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         1   10.1682    0.0501    0.2968    1.9860 ^ clkbuf_4_10_0_core_clk_trunk_36013/X (sg13g2_buf_4)
         1   14.3964    0.0331    0.1156    2.1016 ^ clkbuf_5_19_0_core_clk_trunk_36013/X (sg13g2_buf_8)
         2  190.9879    0.1622    0.1930    2.2946 ^ clkbuf_6_86__f_core_clk_trunk_36013/X (sg13g2_buf_8)
         2   52.9954    0.1079    0.2764    2.5710 ^ clkbuf_leaf_347_core_clk_trunk_36013/X (sg13g2_buf_4)
                        0.1445    0.0056    2.5766 ^ u_fft.bank[2].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1   21.9168    0.0881    6.8386    9.4151 ^ u_fft.bank[2].u_sram.u_macro/A_DOUT[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                        0.0661    0.0025    9.4177 ^ u_fft.bank[2].read_word[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.4177   data arrival time
    
                                  7.8430    7.8430   clock core_clk (rise edge)
                                  0.0000    7.8430   clock source latency
         1   25.5421    0.0633    0.0321    7.8751 ^ core_clk (in)
         1   55.1163    0.0425    0.1164    7.9915 ^ core_clk_trunk_36232/X (sg13g2_buf_16)
         1   65.5129    0.0452    0.1197    8.1112 ^ core_clk_trunk_36233/X (sg13g2_buf_16)
         1   63.6047    0.0444    0.1216    8.2327 ^ core_clk_trunk_36234/X (sg13g2_buf_16)
         1   64.9533    0.0450    0.1249    8.3576 ^ core_clk_trunk_36235/X (sg13g2_buf_16)
         1   63.7077    0.0446    0.1238    8.4814 ^ core_clk_trunk_36236/X (sg13g2_buf_16)
         1   58.1248    0.0428    0.1220    8.6033 ^ core_clk_trunk_36237/X (sg13g2_buf_16)
         3  461.3817    0.1829    0.1768    8.7801 ^ core_clk_trunk_36238/X (sg13g2_buf_16)
         2  201.3871    0.1047    0.2755    9.0556 ^ clkbuf_2_1__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         1    4.6357    0.0298    0.1731    9.2287 ^ clkbuf_leaf_2_core_clk_trunk_36013/X (sg13g2_buf_8)
         2   21.6669    0.1518    0.2069    9.4356 ^ u_fft.u_datapath_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1    9.6126    0.0472    0.1842    9.6198 ^ clkbuf_1_1_0_u_fft__00257_/X (sg13g2_buf_4)
         1   28.8589    0.0486    0.0558    9.6756 v clkbuf_2_1_0_u_fft__00257_/Y (sg13g2_inv_4)
         7  302.6159    0.1248    0.1662    9.8418 v clkbuf_3_4_0_u_fft__00257_/X (sg13g2_buf_16)
         7  103.3190    0.0893    0.2091   10.0510 v clkbuf_5_30__f_u_fft__00257_/X (sg13g2_buf_8)
         8   31.7445    0.0687    0.0841   10.1351 ^ clkbuf_leaf_188_u_fft__00257_/Y (sg13g2_inv_4)
                        0.0687    0.0014   10.1365 ^ u_fft.bank[2].read_word[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2350    9.9015   clock uncertainty
                                  0.1170   10.0185   clock reconvergence pessimism
                                 -0.3246    9.6939   library setup time
                                            9.6939   data required time
    -------------------------------------------------------------------------------------
                                            9.6939   data required time
                                           -9.4177   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2762   slack (MET)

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
         1   48.3727    0.0171    0.0459    0.0600 ^ core_clk_trunk_36232/X (sg13g2_buf_16)
         1   56.5415    0.0179    0.0544    0.1144 ^ core_clk_trunk_36233/X (sg13g2_buf_16)
         1   55.0422    0.0175    0.0549    0.1693 ^ core_clk_trunk_36234/X (sg13g2_buf_16)
         1   56.1017    0.0178    0.0576    0.2269 ^ core_clk_trunk_36235/X (sg13g2_buf_16)
         1   55.1230    0.0177    0.0567    0.2836 ^ core_clk_trunk_36236/X (sg13g2_buf_16)
         1   50.7365    0.0172    0.0561    0.3396 ^ core_clk_trunk_36237/X (sg13g2_buf_16)
         3  377.7153    0.0360    0.0641    0.4038 ^ core_clk_trunk_36238/X (sg13g2_buf_16)
         4  194.7542    0.0454    0.1860    0.5898 ^ clkbuf_2_2__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         3  251.4523    0.0439    0.0904    0.6802 ^ clkbuf_3_3__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         2   97.4610    0.0268    0.1088    0.7890 ^ clkbuf_4_6_0_core_clk_trunk_36013/X (sg13g2_buf_16)
         2   60.7215    0.0196    0.0575    0.8465 ^ clkbuf_5_10_0_core_clk_trunk_36013/X (sg13g2_buf_16)
         7  103.0248    0.0424    0.0625    0.9090 ^ clkbuf_6_45__f_core_clk_trunk_36013/X (sg13g2_buf_8)
         7   51.8578    0.0262    0.0696    0.9786 ^ clkbuf_7_61__f_core_clk_trunk_36013/X (sg13g2_buf_8)
         8   32.2698    0.0318    0.0693    1.0479 ^ clkbuf_leaf_677_core_clk_trunk_36013/X (sg13g2_buf_4)
                        0.0319    0.0014    1.0493 ^ u_canceller.lanes[2].lane.memory_enable$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   16.4303    0.0551    0.1494    1.1988 ^ u_canceller.lanes[2].lane.memory_enable$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0735    0.0011    1.1998 ^ u_canceller.lanes[2].lane.coefficients.u_macro/A_MEN (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                            1.1998   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   28.3919    0.0285    0.0175    0.0175 ^ core_clk (in)
         1   51.6288    0.0175    0.0517    0.0692 ^ core_clk_trunk_36232/X (sg13g2_buf_16)
         1   59.7976    0.0182    0.0618    0.1310 ^ core_clk_trunk_36233/X (sg13g2_buf_16)
         1   58.2983    0.0177    0.0622    0.1932 ^ core_clk_trunk_36234/X (sg13g2_buf_16)
         1   59.3579    0.0182    0.0656    0.2588 ^ core_clk_trunk_36235/X (sg13g2_buf_16)
         1   58.3792    0.0180    0.0643    0.3231 ^ core_clk_trunk_36236/X (sg13g2_buf_16)
         1   53.9926    0.0175    0.0637    0.3868 ^ core_clk_trunk_36237/X (sg13g2_buf_16)
         3  387.4836    0.0362    0.0726    0.4594 ^ core_clk_trunk_36238/X (sg13g2_buf_16)
         4  206.0897    0.0474    0.2105    0.6698 ^ clkbuf_2_2__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         3  259.5316    0.0448    0.1036    0.7734 ^ clkbuf_3_3__f_core_clk_trunk_36013/X (sg13g2_buf_16)
         2  102.2842    0.0276    0.1241    0.8975 ^ clkbuf_4_6_0_core_clk_trunk_36013/X (sg13g2_buf_16)
         2   63.8558    0.0200    0.0653    0.9628 ^ clkbuf_5_10_0_core_clk_trunk_36013/X (sg13g2_buf_16)
         7  111.8407    0.0454    0.0714    1.0342 ^ clkbuf_6_45__f_core_clk_trunk_36013/X (sg13g2_buf_8)
         1    8.5233    0.0194    0.0829    1.1171 ^ clkbuf_leaf_174_core_clk_trunk_36013/X (sg13g2_buf_4)
                        0.0258    0.0005    1.1175 ^ u_canceller.lanes[2].lane.coefficients.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                  0.0500    1.1675   clock uncertainty
                                 -0.1251    1.0424   clock reconvergence pessimism
                                  0.1350    1.1775   library hold time
                                            1.1775   data required time
    -------------------------------------------------------------------------------------
                                            1.1775   data required time
                                           -1.1998   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0224   slack (MET)
