Worst paths of the derivative's sign-off run
============================================

The worst setup path and the least hold path of the derivative's whole
sign-off run in ``make l4-signoff-block`` on a clean clone of 5c4016a (the
layout of release 2.0, ``runs/signoff.rst``, section Release 2.0), as
sign-off's timer reported them. Setup binds on an FFT bank's SRAM read at the
slow corner, as on the first pass, now FFT1's: the macro's clock-to-output
is 6.79 ns, its clock pin is reached at 2.46 ns and the read register,
behind the FFT datapath's clock gate, at 2.28 ns after the period, both with
the 5% derates, where the first pass had 2.57 and 2.27 ns on FFT2. Hold binds
on EQ1's write data at the fast corner, in both modes: the SRAM asks
0.356 ns of hold, and its clock pin is reached 0.124 ns after the data's
register with the derates, 0.081 ns of it given back as common path.

Setup, ``func``, slow corner::

    Startpoint: u_fft.bank[1].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_fft.bank[1].read_word[13]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   27.8653    0.0668    0.0387    0.0387 ^ core_clk (in)
         1   62.5739    0.0449    0.1326    0.1712 ^ core_clk_trunk_36418/X (sg13g2_buf_16)
         1   63.7511    0.0447    0.1345    0.3058 ^ core_clk_trunk_36419/X (sg13g2_buf_16)
         1   65.7586    0.0446    0.1334    0.4392 ^ core_clk_trunk_36420/X (sg13g2_buf_16)
         1   61.1704    0.0439    0.1406    0.5798 ^ core_clk_trunk_36421/X (sg13g2_buf_16)
         1   63.8024    0.0441    0.1348    0.7145 ^ core_clk_trunk_36422/X (sg13g2_buf_16)
         1   77.0292    0.0483    0.1423    0.8568 ^ core_clk_trunk_36423/X (sg13g2_buf_16)
         2  250.0836    0.1117    0.1732    1.0301 ^ core_clk_trunk_36424/X (sg13g2_buf_16)
         5  459.6028    0.1758    0.2651    1.2952 ^ clkbuf_leaf_1_core_clk_trunk_36237/X (sg13g2_buf_16)
         6  316.3082    0.1394    0.2913    1.5865 ^ clkbuf_leaf_5_core_clk_trunk_36237/X (sg13g2_buf_16)
         1   45.7409    0.0996    0.3765    1.9630 ^ clkbuf_4_14_0_core_clk_trunk_36237/X (sg13g2_buf_4)
         4  253.4609    0.1000    0.1824    2.1454 ^ clkbuf_5_18_0_core_clk_trunk_36237/X (sg13g2_buf_16)
         1    4.8060    0.0380    0.1779    2.3233 ^ clkbuf_7_106__f_core_clk_trunk_36237/X (sg13g2_buf_4)
         1    9.5534    0.0427    0.1373    2.4606 ^ clkbuf_leaf_675_core_clk_trunk_36237/X (sg13g2_buf_4)
                        0.0570    0.0003    2.4609 ^ u_fft.bank[1].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1   13.9998    0.0829    6.7914    9.2523 ^ u_fft.bank[1].u_sram.u_macro/A_DOUT[13] (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1   30.9072    0.0447    0.1324    9.3847 ^ buf41407/X (sg13g2_buf_8)
                        0.0449    0.0030    9.3877 ^ u_fft.bank[1].read_word[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.3877   data arrival time
    
                                  7.8430    7.8430   clock core_clk (rise edge)
                                  0.0000    7.8430   clock source latency
         1   25.5421    0.0633    0.0321    7.8751 ^ core_clk (in)
         1   60.2507    0.0441    0.1176    7.9927 ^ core_clk_trunk_36418/X (sg13g2_buf_16)
         1   61.4279    0.0439    0.1200    8.1127 ^ core_clk_trunk_36419/X (sg13g2_buf_16)
         1   63.4354    0.0440    0.1191    8.2318 ^ core_clk_trunk_36420/X (sg13g2_buf_16)
         1   58.8472    0.0431    0.1252    8.3570 ^ core_clk_trunk_36421/X (sg13g2_buf_16)
         1   61.4792    0.0435    0.1201    8.4771 ^ core_clk_trunk_36422/X (sg13g2_buf_16)
         1   74.7060    0.0476    0.1268    8.6039 ^ core_clk_trunk_36423/X (sg13g2_buf_16)
         2  245.4372    0.1100    0.1546    8.7585 ^ core_clk_trunk_36424/X (sg13g2_buf_16)
         5  453.2087    0.1738    0.2368    8.9954 ^ clkbuf_leaf_1_core_clk_trunk_36237/X (sg13g2_buf_16)
         1   15.9782    0.1204    0.3683    9.3637 ^ u_fft.u_datapath_gate.u_gate/GCLK (sg13g2_slgcp_1)
         5  342.3840    0.1568    0.2014    9.5651 ^ clkbuf_0_u_fft__00257_/X (sg13g2_buf_16)
         7  133.9342    0.0758    0.2316    9.7967 ^ clkbuf_2_4_0_u_fft__00257_/X (sg13g2_buf_16)
         7   62.6209    0.0678    0.1508    9.9475 ^ clkbuf_5_23__f_u_fft__00257_/X (sg13g2_buf_8)
         8   33.3981    0.0757    0.1732   10.1207 ^ clkbuf_leaf_152_u_fft__00257_/X (sg13g2_buf_4)
                        0.0758    0.0014   10.1220 ^ u_fft.bank[1].read_word[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2350    9.8870   clock uncertainty
                                  0.1428   10.0298   clock reconvergence pessimism
                                 -0.3159    9.7139   library setup time
                                            9.7139   data required time
    -------------------------------------------------------------------------------------
                                            9.7139   data required time
                                           -9.3877   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3262   slack (MET)
    
    

Hold, ``func``, fast corner (``shift`` gives the same path and slack)::

    Startpoint: u_equalizer.update_word[58]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_equalizer.u_eq1.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   25.1358    0.0264    0.0141    0.0141 ^ core_clk (in)
         1   52.4068    0.0176    0.0462    0.0603 ^ core_clk_trunk_36418/X (sg13g2_buf_16)
         1   53.3318    0.0176    0.0543    0.1146 ^ core_clk_trunk_36419/X (sg13g2_buf_16)
         1   54.9091    0.0171    0.0537    0.1683 ^ core_clk_trunk_36420/X (sg13g2_buf_16)
         1   51.3041    0.0174    0.0585    0.2267 ^ core_clk_trunk_36421/X (sg13g2_buf_16)
         1   53.3721    0.0170    0.0550    0.2818 ^ core_clk_trunk_36422/X (sg13g2_buf_16)
         1   63.7646    0.0182    0.0584    0.3401 ^ core_clk_trunk_36423/X (sg13g2_buf_16)
         2  202.9776    0.0253    0.0655    0.4057 ^ core_clk_trunk_36424/X (sg13g2_buf_16)
         5  367.9007    0.0392    0.0992    0.5049 ^ clkbuf_leaf_1_core_clk_trunk_36237/X (sg13g2_buf_16)
         6  254.2063    0.0322    0.1183    0.6232 ^ clkbuf_leaf_5_core_clk_trunk_36237/X (sg13g2_buf_16)
         1   19.0423    0.0576    0.1251    0.7483 ^ u_equalizer.u_datapath_gate.u_gate/GCLK (sg13g2_slgcp_1)
         6  243.9403    0.0502    0.0725    0.8209 ^ clkbuf_0_u_equalizer__00142_/X (sg13g2_buf_16)
         3   65.4578    0.0213    0.0725    0.8933 ^ clkbuf_3_2_0_u_equalizer__00142_/X (sg13g2_buf_16)
         6   72.0721    0.0320    0.0597    0.9530 ^ clkbuf_4_7__f_u_equalizer__00142_/X (sg13g2_buf_8)
         8   32.0905    0.0199    0.0548    1.0078 ^ clkbuf_leaf_47_u_equalizer__00142_/X (sg13g2_buf_8)
                        0.0200    0.0010    1.0089 ^ u_equalizer.update_word[58]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
         4   34.0604    0.0963    0.1776    1.1864 ^ u_equalizer.update_word[58]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
         1    7.8769    0.0491    0.0693    1.2557 v u_equalizer._17831_/Y (sg13g2_a22oi_1)
         1    4.2907    0.0273    0.0333    1.2891 ^ remap36261/Y (sg13g2_o21ai_1)
         1   75.6453    0.0620    0.0810    1.3701 ^ buf41083/X (sg13g2_buf_4)
         1   35.5857    0.0552    0.1010    1.4711 ^ load_slew32284/X (sg13g2_buf_2)
                        0.0752    0.0061    1.4773 ^ u_equalizer.u_eq1.u_macro/A_DIN[58] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                            1.4773   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   28.3919    0.0285    0.0175    0.0175 ^ core_clk (in)
         1   55.6629    0.0180    0.0520    0.0696 ^ core_clk_trunk_36418/X (sg13g2_buf_16)
         1   56.5879    0.0179    0.0615    0.1311 ^ core_clk_trunk_36419/X (sg13g2_buf_16)
         1   58.1652    0.0173    0.0607    0.1919 ^ core_clk_trunk_36420/X (sg13g2_buf_16)
         1   54.5602    0.0177    0.0665    0.2584 ^ core_clk_trunk_36421/X (sg13g2_buf_16)
         1   56.6282    0.0173    0.0625    0.3209 ^ core_clk_trunk_36422/X (sg13g2_buf_16)
         1   67.0207    0.0185    0.0664    0.3873 ^ core_clk_trunk_36423/X (sg13g2_buf_16)
         2  209.4897    0.0257    0.0746    0.4618 ^ core_clk_trunk_36424/X (sg13g2_buf_16)
         5  377.6492    0.0338    0.1131    0.5749 ^ clkbuf_leaf_1_core_clk_trunk_36237/X (sg13g2_buf_16)
         6  259.3758    0.0323    0.1296    0.7045 ^ clkbuf_leaf_5_core_clk_trunk_36237/X (sg13g2_buf_16)
         1   42.4370    0.0425    0.1954    0.8999 ^ clkbuf_4_14_0_core_clk_trunk_36237/X (sg13g2_buf_4)
         4  211.5695    0.0254    0.0686    0.9685 ^ clkbuf_5_18_0_core_clk_trunk_36237/X (sg13g2_buf_16)
         1    8.1519    0.0178    0.1644    1.1329 ^ clkbuf_leaf_672_core_clk_trunk_36237/X (sg13g2_buf_16)
                        0.0238    0.0003    1.1332 ^ u_equalizer.u_eq1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                  0.0500    1.1832   clock uncertainty
                                 -0.0814    1.1018   clock reconvergence pessimism
                                  0.3561    1.4579   library hold time
                                            1.4579   data required time
    -------------------------------------------------------------------------------------
                                            1.4579   data required time
                                           -1.4773   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0194   slack (MET)
    
    
