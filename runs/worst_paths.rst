Worst paths of the sign-off run
===============================

The worst setup path and the least hold path of the whole sign-off run on
the release layout (``runs/signoff.rst``, section Release layout), as
sign-off's timer reported them. Setup binds on an FFT bank's SRAM read at the
slow corner, where the macro's clock-to-output is 6.85 ns. The bank's clock
pin hangs on the register tree at 2.44 ns, and the read register, behind
the FFT datapath's clock gate, is clocked at 2.21 ns, so the read loses
0.22 ns of the period to the clock tree. Hold binds on ``scan_in[12]`` into a scan
input at the fast corner, in both modes. Its input delay counts from the
mean arrival at the registers (0.97 ns), and its capture register is clocked
0.14 ns later than that.

Setup, ``func``, slow corner::

    Startpoint: u_fft.bank[3].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_fft.bank[3].read_word[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   29.3951    0.0691    0.0413    0.0413 ^ core_clk (in)
         1   61.3242    0.0446    0.1337    0.1749 ^ core_clk_trunk_31437/X (sg13g2_buf_16)
         1   68.4159    0.0462    0.1357    0.3106 ^ core_clk_trunk_31438/X (sg13g2_buf_16)
         1   64.1465    0.0447    0.1362    0.4468 ^ core_clk_trunk_31439/X (sg13g2_buf_16)
         1   60.0052    0.0435    0.1354    0.5821 ^ core_clk_trunk_31440/X (sg13g2_buf_16)
         1   56.5937    0.0422    0.1325    0.7146 ^ core_clk_trunk_31441/X (sg13g2_buf_16)
         1   75.6370    0.0482    0.1367    0.8514 ^ core_clk_trunk_31442/X (sg13g2_buf_16)
         7  655.5404    0.2460    0.2262    1.0776 ^ core_clk_trunk_31443/X (sg13g2_buf_16)
         7  400.8883    0.1761    0.5538    1.6314 ^ clkbuf_1_1__f_core_clk_trunk_31308/X (sg13g2_buf_16)
         1   10.2359    0.0368    0.2018    1.8332 ^ clkbuf_3_8_0_core_clk_trunk_31308/X (sg13g2_buf_8)
         1   44.7861    0.0537    0.1240    1.9573 ^ clkbuf_4_14_0_core_clk_trunk_31308/X (sg13g2_buf_8)
         6  272.3850    0.1278    0.1817    2.1389 ^ clkbuf_5_24__f_core_clk_trunk_31308/X (sg13g2_buf_16)
         2  143.7493    0.1333    0.2451    2.3840 ^ clkbuf_leaf_65_core_clk_trunk_31308/X (sg13g2_buf_8)
                        0.2204    0.0527    2.4367 ^ u_fft.bank[3].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1   19.3764    0.0870    6.8480    9.2847 ^ u_fft.bank[3].u_sram.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                        0.0653    0.0012    9.2859 ^ u_fft.bank[3].read_word[6]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            9.2859   data arrival time

                                  7.8430    7.8430   clock core_clk (rise edge)
                                  0.0000    7.8430   clock source latency
         1   27.0719    0.0657    0.0344    7.8774 ^ core_clk (in)
         1   59.0011    0.0438    0.1187    7.9961 ^ core_clk_trunk_31437/X (sg13g2_buf_16)
         1   66.0927    0.0455    0.1209    8.1170 ^ core_clk_trunk_31438/X (sg13g2_buf_16)
         1   61.8233    0.0440    0.1215    8.2385 ^ core_clk_trunk_31439/X (sg13g2_buf_16)
         1   57.6820    0.0427    0.1207    8.3592 ^ core_clk_trunk_31440/X (sg13g2_buf_16)
         1   54.2705    0.0415    0.1180    8.4772 ^ core_clk_trunk_31441/X (sg13g2_buf_16)
         1   73.3138    0.0475    0.1218    8.5990 ^ core_clk_trunk_31442/X (sg13g2_buf_16)
         7  642.4574    0.2418    0.2022    8.8013 ^ core_clk_trunk_31443/X (sg13g2_buf_16)
         1    4.7546    0.0442    0.3843    9.1855 ^ clkbuf_leaf_4_core_clk_trunk_31308/X (sg13g2_buf_16)
         1   10.2791    0.0827    0.1615    9.3471 ^ u_fft.u_datapath_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1   24.2140    0.0486    0.0646    9.4117 v clkbuf_0_u_fft__00257_/Y (sg13g2_inv_4)
         6  363.3169    0.1466    0.1705    9.5822 v clkbuf_2_0_0_u_fft__00257_/X (sg13g2_buf_16)
         6  180.7035    0.0847    0.2230    9.8053 v clkbuf_3_4_0_u_fft__00257_/X (sg13g2_buf_16)
         5   71.4920    0.0671    0.1744    9.9796 v clkbuf_5_23__f_u_fft__00257_/X (sg13g2_buf_8)
         8   35.2354    0.0705    0.0765   10.0561 ^ clkbuf_leaf_142_u_fft__00257_/Y (sg13g2_inv_4)
                        0.0706    0.0016   10.0577 ^ u_fft.bank[3].read_word[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2350    9.8227   clock uncertainty
                                  0.1193    9.9420   clock reconvergence pessimism
                                 -0.3237    9.6183   library setup time
                                            9.6183   data required time
    -------------------------------------------------------------------------------------
                                            9.6183   data required time
                                           -9.2859   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3324   slack (MET)

Hold, ``func``, fast corner (``shift`` reads the same path and slack)::

    Startpoint: scan_in[12] (input port clocked by core_clk)
    Endpoint: u_canceller.lanes[0].lane.write_word[13]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   26.3378    0.0272    0.0152    0.0152 ^ core_clk (in)
         1   51.4250    0.0176    0.0465    0.0617 ^ core_clk_trunk_31437/X (sg13g2_buf_16)
         1   56.9970    0.0180    0.0548    0.1164 ^ core_clk_trunk_31438/X (sg13g2_buf_16)
         1   53.6425    0.0175    0.0549    0.1714 ^ core_clk_trunk_31439/X (sg13g2_buf_16)
         1   50.3886    0.0172    0.0552    0.2266 ^ core_clk_trunk_31440/X (sg13g2_buf_16)
         1   47.7081    0.0168    0.0542    0.2808 ^ core_clk_trunk_31441/X (sg13g2_buf_16)
         1   62.6707    0.0184    0.0555    0.3363 ^ core_clk_trunk_31442/X (sg13g2_buf_16)
         7  533.8097    0.0410    0.0706    0.4069 ^ core_clk_trunk_31443/X (sg13g2_buf_16)
         2  127.4590    0.0333    0.1707    0.5776 ^ clkbuf_leaf_1_core_clk_trunk_31308/X (sg13g2_buf_16)
         1   11.8444    0.0392    0.0983    0.6759 ^ u_canceller.lanes[1].lane.replica_gate.u_gate/GCLK (sg13g2_slgcp_1)
         2  105.1782    0.0437    0.0645    0.7403 ^ clkbuf_0_u_canceller_lanes_1__lane__00079_/X (sg13g2_buf_8)
         4  143.8465    0.0322    0.0455    0.7859 v clkbuf_2_0_0_u_canceller_lanes_1__lane__00079_/Y (sg13g2_inv_16)
         7  112.6108    0.0257    0.0750    0.8609 v clkbuf_3_3_0_u_canceller_lanes_1__lane__00079_/X (sg13g2_buf_16)
         7  100.1529    0.0371    0.0722    0.9331 v clkbuf_5_25__f_u_canceller_lanes_1__lane__00079_/X (sg13g2_buf_8)
         8   32.4396    0.0298    0.0333    0.9664 ^ clkbuf_leaf_167_u_canceller_lanes_1__lane__00079_/Y (sg13g2_inv_4)
                        0.0299    0.0017    0.9681 ^ u_canceller.lanes[1].lane.line0[131]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.9681 v input external delay
         1   16.3391    0.0173    0.0079    0.9760 v scan_in[12] (in)
         1   44.6451    0.0986    0.0953    1.0713 v input25667/X (sg13g2_buf_1)
                        0.1000    0.0088    1.0801 v u_canceller.lanes[0].lane.write_word[13]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                            1.0801   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   29.5939    0.0293    0.0188    0.0188 ^ core_clk (in)
         1   54.6811    0.0179    0.0524    0.0712 ^ core_clk_trunk_31437/X (sg13g2_buf_16)
         1   60.2531    0.0183    0.0622    0.1334 ^ core_clk_trunk_31438/X (sg13g2_buf_16)
         1   56.8986    0.0178    0.0622    0.1956 ^ core_clk_trunk_31439/X (sg13g2_buf_16)
         1   53.6447    0.0175    0.0626    0.2582 ^ core_clk_trunk_31440/X (sg13g2_buf_16)
         1   50.9642    0.0171    0.0615    0.3197 ^ core_clk_trunk_31441/X (sg13g2_buf_16)
         1   65.9268    0.0187    0.0631    0.3828 ^ core_clk_trunk_31442/X (sg13g2_buf_16)
         7  552.1475    0.0415    0.0799    0.4627 ^ core_clk_trunk_31443/X (sg13g2_buf_16)
         3  216.4025    0.0763    0.2057    0.6683 ^ clkbuf_1_0__f_core_clk_trunk_31308/X (sg13g2_buf_8)
         2   76.2926    0.0247    0.1232    0.7915 ^ clkbuf_3_3_0_core_clk_trunk_31308/X (sg13g2_buf_16)
         1   14.1295    0.0216    0.0760    0.8675 ^ clkbuf_4_7_0_core_clk_trunk_31308/X (sg13g2_buf_4)
         5  131.3176    0.0519    0.0733    0.9408 ^ clkbuf_5_11_0_core_clk_trunk_31308/X (sg13g2_buf_8)
         6   51.7729    0.0267    0.0847    1.0256 ^ clkbuf_7_51__f_core_clk_trunk_31308/X (sg13g2_buf_8)
         8   36.3816    0.0344    0.0800    1.1055 ^ clkbuf_leaf_357_core_clk_trunk_31308/X (sg13g2_buf_4)
                        0.0345    0.0014    1.1069 ^ u_canceller.lanes[0].lane.write_word[13]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1569   clock uncertainty
                                  0.0000    1.1569   clock reconvergence pessimism
                                 -0.1060    1.0509   library hold time
                                            1.0509   data required time
    -------------------------------------------------------------------------------------
                                            1.0509   data required time
                                           -1.0801   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0292   slack (MET)
