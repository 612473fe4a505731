Worst paths of the sign-off run
===============================

The worst setup path and the least hold path of the whole sign-off run on
the release 1.0.1 layout (``runs/signoff.rst``, section Release 1.0.1), as
sign-off's timer reported them. Setup binds on an FFT bank's SRAM read at the
slow corner, where the macro's clock-to-output is 6.92 ns. The bank's clock
pin hangs on the register tree at 2.65 ns, and the read register, behind the
FFT datapath's clock gate, is clocked at 2.26 ns, so the read loses 0.39 ns
of the period to the clock tree (0.22 ns on release 1.0). Hold binds on a
lane's coefficient SRAM data input at the fast corner, in both modes. The
SRAM asks 0.37 ns of hold, and its clock pin is reached 0.08 ns after the
write register's.

Setup, ``func``, slow corner::

    Startpoint: u_fft.bank[3].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_fft.bank[3].read_word[7]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   27.8381    0.0669    0.0397    0.0397 ^ core_clk (in)
         1   67.0240    0.0463    0.1339    0.1735 ^ core_clk_trunk_34516/X (sg13g2_buf_16)
         1   73.4367    0.0479    0.1390    0.3126 ^ core_clk_trunk_34517/X (sg13g2_buf_16)
         1   64.4164    0.0447    0.1377    0.4503 ^ core_clk_trunk_34518/X (sg13g2_buf_16)
         1   68.8955    0.0441    0.1367    0.5870 ^ core_clk_trunk_34519/X (sg13g2_buf_16)
         1   63.5644    0.0445    0.1528    0.7398 ^ core_clk_trunk_34520/X (sg13g2_buf_16)
         1   88.7180    0.0524    0.1443    0.8841 ^ core_clk_trunk_34521/X (sg13g2_buf_16)
         6  708.6094    0.2664    0.2181    1.1022 ^ core_clk_trunk_34522/X (sg13g2_buf_16)
         3  337.0438    0.1420    0.4671    1.5693 ^ clkbuf_leaf_3_core_clk_trunk_33936/X (sg13g2_buf_16)
         1   19.6232    0.0431    0.3514    1.9207 ^ clkbuf_3_9_0_core_clk_trunk_33936/X (sg13g2_buf_16)
         2  180.0907    0.1617    0.1982    2.1189 ^ clkbuf_4_12_0_core_clk_trunk_33936/X (sg13g2_buf_8)
         1    3.9566    0.0407    0.2303    2.3492 ^ clkbuf_6_52__f_core_clk_trunk_33936/X (sg13g2_buf_4)
         2  126.3316    0.2147    0.2708    2.6200 ^ clkbuf_leaf_184_core_clk_trunk_33936/X (sg13g2_buf_4)
                        0.2953    0.0317    2.6516 ^ u_fft.bank[3].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1   48.3730    0.1784    6.9237    9.5753 ^ u_fft.bank[3].u_sram.u_macro/A_DOUT[7] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                        0.1338    0.0086    9.5839 ^ u_fft.bank[3].read_word[7]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                            9.5839   data arrival time

                                  7.8430    7.8430   clock core_clk (rise edge)
                                  0.0000    7.8430   clock source latency
         1   25.5149    0.0635    0.0329    7.8759 ^ core_clk (in)
         1   64.7008    0.0455    0.1188    7.9948 ^ core_clk_trunk_34516/X (sg13g2_buf_16)
         1   71.1135    0.0471    0.1240    8.1187 ^ core_clk_trunk_34517/X (sg13g2_buf_16)
         1   62.0932    0.0440    0.1229    8.2417 ^ core_clk_trunk_34518/X (sg13g2_buf_16)
         1   66.5723    0.0436    0.1219    8.3636 ^ core_clk_trunk_34519/X (sg13g2_buf_16)
         1   61.2412    0.0438    0.1359    8.4994 ^ core_clk_trunk_34520/X (sg13g2_buf_16)
         1   86.3948    0.0515    0.1286    8.6280 ^ core_clk_trunk_34521/X (sg13g2_buf_16)
         6  695.9038    0.2622    0.1949    8.8230 ^ core_clk_trunk_34522/X (sg13g2_buf_16)
         1    5.4391    0.0457    0.3986    9.2216 ^ clkbuf_leaf_4_core_clk_trunk_33936/X (sg13g2_buf_16)
         1    8.0102    0.0692    0.1520    9.3736 ^ u_fft.u_datapath_gate.u_gate/GCLK (sg13g2_slgcp_1)
         2   33.3299    0.0466    0.1251    9.4988 ^ clkbuf_0_u_fft__00257_/X (sg13g2_buf_8)
         1   85.6878    0.0516    0.1143    9.6130 ^ clkbuf_2_1_0_u_fft__00257_/X (sg13g2_buf_16)
         3  170.2361    0.0726    0.0804    9.6934 v clkbuf_3_1_0_u_fft__00257_/Y (sg13g2_inv_16)
         5  101.2684    0.0550    0.1705    9.8639 v clkbuf_4_5_0_u_fft__00257_/X (sg13g2_buf_16)
         6   81.8776    0.0734    0.1579   10.0218 v clkbuf_5_27__f_u_fft__00257_/X (sg13g2_buf_8)
         8   35.7694    0.0722    0.0821   10.1039 ^ clkbuf_leaf_146_u_fft__00257_/Y (sg13g2_inv_4)
                        0.0723    0.0016   10.1055 ^ u_fft.bank[3].read_word[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2350    9.8705   clock uncertainty
                                  0.1222    9.9928   clock reconvergence pessimism
                                 -0.3466    9.6461   library setup time
                                            9.6461   data required time
    -------------------------------------------------------------------------------------
                                            9.6461   data required time
                                           -9.5839   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0622   slack (MET)

Hold, ``func``, fast corner (``shift`` reads the same path, +0.0016 ns)::

    Startpoint: u_canceller.lanes[2].lane.write_word[26]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_canceller.lanes[2].lane.coefficients.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   25.1144    0.0264    0.0150    0.0150 ^ core_clk (in)
         1   55.9033    0.0180    0.0467    0.0616 ^ core_clk_trunk_34516/X (sg13g2_buf_16)
         1   60.9419    0.0185    0.0559    0.1175 ^ core_clk_trunk_34517/X (sg13g2_buf_16)
         1   53.8545    0.0174    0.0555    0.1730 ^ core_clk_trunk_34518/X (sg13g2_buf_16)
         1   57.3738    0.0164    0.0561    0.2290 ^ core_clk_trunk_34519/X (sg13g2_buf_16)
         1   53.1851    0.0178    0.0667    0.2957 ^ core_clk_trunk_34520/X (sg13g2_buf_16)
         1   72.9486    0.0186    0.0589    0.3546 ^ core_clk_trunk_34521/X (sg13g2_buf_16)
         6  574.6643    0.0378    0.0706    0.4252 ^ core_clk_trunk_34522/X (sg13g2_buf_16)
         4  153.0714    0.0433    0.2629    0.6881 ^ clkbuf_leaf_2_core_clk_trunk_33936/X (sg13g2_buf_16)
         1   23.4650    0.0183    0.0653    0.7534 ^ clkbuf_3_7_0_core_clk_trunk_33936/X (sg13g2_buf_8)
         4  148.7544    0.0317    0.0548    0.8081 ^ clkbuf_4_9_0_core_clk_trunk_33936/X (sg13g2_buf_16)
         4   67.8314    0.0208    0.0638    0.8719 ^ clkbuf_6_35_0_core_clk_trunk_33936/X (sg13g2_buf_16)
         6   58.3866    0.0491    0.0832    0.9551 ^ clkbuf_7_68__f_core_clk_trunk_33936/X (sg13g2_buf_4)
         8   33.3601    0.0334    0.0825    1.0377 ^ clkbuf_leaf_601_core_clk_trunk_33936/X (sg13g2_buf_4)
                        0.0335    0.0013    1.0389 ^ u_canceller.lanes[2].lane.write_word[26]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         2   22.5529    0.0703    0.1630    1.2019 ^ u_canceller.lanes[2].lane.write_word[26]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         2   43.7892    0.1185    0.1222    1.3242 ^ rebuffer17705/X (sg13g2_buf_1)
         1   23.5314    0.0410    0.0987    1.4229 ^ load_slew26624/X (sg13g2_buf_2)
                        0.0553    0.0032    1.4261 ^ u_canceller.lanes[2].lane.coefficients.u_macro/A_DIN[26] (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                            1.4261   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   28.3705    0.0285    0.0186    0.0186 ^ core_clk (in)
         1   59.1594    0.0184    0.0526    0.0712 ^ core_clk_trunk_34516/X (sg13g2_buf_16)
         1   64.1980    0.0188    0.0634    0.1346 ^ core_clk_trunk_34517/X (sg13g2_buf_16)
         1   57.1106    0.0176    0.0628    0.1974 ^ core_clk_trunk_34518/X (sg13g2_buf_16)
         1   60.6299    0.0166    0.0637    0.2611 ^ core_clk_trunk_34519/X (sg13g2_buf_16)
         1   56.4412    0.0181    0.0764    0.3375 ^ core_clk_trunk_34520/X (sg13g2_buf_16)
         1   76.2047    0.0189    0.0670    0.4045 ^ core_clk_trunk_34521/X (sg13g2_buf_16)
         6  592.5119    0.0380    0.0800    0.4845 ^ core_clk_trunk_34522/X (sg13g2_buf_16)
         4  157.2605    0.0444    0.2984    0.7830 ^ clkbuf_leaf_2_core_clk_trunk_33936/X (sg13g2_buf_16)
         1   26.7211    0.0192    0.0738    0.8567 ^ clkbuf_3_7_0_core_clk_trunk_33936/X (sg13g2_buf_8)
         4  157.3239    0.0330    0.0622    0.9189 ^ clkbuf_4_9_0_core_clk_trunk_33936/X (sg13g2_buf_16)
         4   69.7919    0.0212    0.0723    0.9912 ^ clkbuf_6_35_0_core_clk_trunk_33936/X (sg13g2_buf_16)
         1   11.8385    0.0199    0.0661    1.0574 ^ clkbuf_7_67__f_core_clk_trunk_33936/X (sg13g2_buf_4)
         1   12.8895    0.0204    0.0622    1.1196 ^ clkbuf_leaf_599_core_clk_trunk_33936/X (sg13g2_buf_4)
                        0.0272    0.0011    1.1206 ^ u_canceller.lanes[2].lane.coefficients.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                  0.0500    1.1706   clock uncertainty
                                 -0.1193    1.0513   clock reconvergence pessimism
                                  0.3732    1.4245   library hold time
                                            1.4245   data required time
    -------------------------------------------------------------------------------------
                                            1.4245   data required time
                                           -1.4261   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0016   slack (MET)
