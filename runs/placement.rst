Three-lane floorplan and placement
==================================

At three lanes the floorplan first kept the plan's two rows of lanes (lanes 0
and 1 above, lane 2 back west below). The core grew until the three-row SRAM
stack in the northeast and both lane rows fit one above the other, which left
the placed utilization at 49.6%, under the check's 52% floor, and the die at
7.00 mm2::

    MISS utilization 49.6% within 52% to 64%
    check_floorplan: FAIL, 1 misses

The lanes now stand in one row along the south edge, in chain order from
west to east. Lane 0 sits under the neighbor regenerators and the delay SRAM,
where the replica and the received samples enter, and lane 2 under the
equalizer, so the cancelled samples have the shortest way to the FFT. Each
lane SRAM stands MX on the south edge with its pins facing its lane. The
sequencer and error unit take a strip between the equalizer channel and the
lane row, near the chain's end. The core is sized from the measured cell area
with 17.5% growth for the tree and repairs, at 62%.

The chains are stitched by location after global placement (16 chains of
1,114 or 1,115 flops, 8 lockup latches).

================================= =================== ===================
figure                            two lane rows       one lane row
================================= =================== ===================
core (um)                         3,185 x 2,124       2,878 x 1,920
die (mm2)                         7.00                5.74
utilization at placement          49.6%               60.6%
setup WNS, slow, ideal clocks     +0.326 ns           +0.442 ns
setup TNS                         0                   0
lane region density               52.7 to 52.9%       55.7 to 56.0%
densest pin band                  66.5% (lane 0)      66.2% (lane 0)
fanout limit misses               --                  7 (repair buffers)
================================= =================== ===================

The worst setup paths are still SRAM reads into their capture registers::

    u_fft.bank[1].u_sram.u_macro/A_DOUT[19]  u_fft.bank[1].read_word[19]/D  0.44
    u_fft.bank[2].u_sram.u_macro/A_DOUT[33]  u_fft.bank[2].read_word[33]/D  0.45
    u_fft.bank[3].u_sram.u_macro/A_DOUT[23]  u_fft.bank[3].read_word[23]/D  0.46

Not done or not checked: seven repair buffers drive nine to eleven loads
against the kit's fanout limit of eight, to be cleaned up in the later
repair stages. Hold is repaired only after the clock tree.
