First synthesis and placement
=============================

This records the first pass of the block from RTL to a placed database at
``NUM_LANES`` = 4, at the slow corner (1.08 V, 125 C) with 5% OCV and the
locked uncertainty. Clocks are ideal, since no tree has been built yet.

Synthesis
---------

Synthesis gave 135,193 standard cells and the 11 SRAMs, with 21,247 flops,
all of them scan flops after the swap. The lanes are about 19,100 cells each,
the FFT 21,100, the equalizer 11,500, each neighbor regenerator 6,900. The
cell area is 2.44 mm2 with scan flops. ``build/synth/unit_counts.md`` holds the
count of every unit.

Floorplan and placement
-----------------------

The core was sized from the netlist at 62% planned utilization (cells plus
17.5% for the tree and repairs, plus SRAM), which gave 3157.92 x 2105.46 um
and a die of 6.88 mm2. Placement reads 57% utilization (cells and SRAM over
the core) before the tree.

The first placement met setup by 0.18 ns, but left 81 limit violations on the
lane SRAM pins: 69 outputs over their 0.064 pF load limit and 12 inputs over
the 0.6 ns slew limit. The read registers of a lane were spread over the whole
lane region, up to 900 um from the pins, and the buffers that repair put on the
SRAM outputs were pushed beyond the far side of the SRAM, because a new buffer
belongs to no placement group and the lane region keeps out all others.

Two changes cured most of it. Every register that an SRAM pin reads or drives
now stands in a band along the pin edge, between the 40 um halo and 60 um. A
repair buffer joins the group of its loads when its driver is in that group
or is an SRAM.

==================================== =============== ===============
figure                               first           with pin bands
==================================== =============== ===============
setup WNS, slow corner               +0.180 ns       +0.424 ns
setup TNS                            0               0
hold WNS, ideal clocks               -0.567 ns       -0.661 ns
SRAM pin limit violations            81              11
lane region density                  52.6 to 53.0%   52.5 to 52.7%
densest pin band                     (none)          67.4% (lane 1)
==================================== =============== ===============

Runs of the same netlist with small floorplan changes left between 2 and 44
pin violations, all on lane SRAMs, so the count moves with the placement and
is not yet under control.

The worst setup paths are SRAM reads into their capture registers, as the
timing plan expected::

    u_fft.bank[3].u_sram.u_macro/A_DOUT[46] u_fft.bank[3].read_word[46]/D  0.42
    u_fft.bank[3].u_sram.u_macro/A_DOUT[13] u_fft.bank[3].read_word[13]/D  0.43
    u_fft.bank[1].u_sram.u_macro/A_DOUT[15] u_fft.bank[1].read_word[15]/D  0.44

Not done or not checked
-----------------------

- Hold into the SRAM inputs misses by up to 0.66 ns. It waits for the clock
  tree and the delay cells of the hold repair.
- Eleven lane SRAM pins (6 outputs over their load limit, 5 inputs over the
  slew limit) still miss, where repair buffers stand beyond the SRAM.
- Scan chains are not stitched, so every scan flop still shifts its own output.
- The power grid passed its connectivity check only. Static drop, the clock
  tree, routing and extraction are still to come, and the layer R and C table
  and the stage margins still hold their first values.
