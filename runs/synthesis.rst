Synthesis and the lane count
============================

The first full synthesis, at the planned four lanes, gave 135,193 standard
cells, 20,000 over the 115,000-cell estimate. A lane came to about 19,100
cells, so each lane moves the total by that much, and three lanes come
nearest the estimate. ``NUM_LANES`` is 3 from then on. Synthesis ran at the
slow corner with the setup margin of ``flow/setup/margins.csv``, registers
kept under their RTL names and polarity, and every flop a scan flop after the
swap.

============== ========== ========== ============== =============================
lanes          cells      flops      cell area      note
============== ========== ========== ============== =============================
4              135,193    21,247     2.13 mm2       first synthesis
3              115,034    17,831     1.80 mm2       ``NUM_LANES`` from here on
============== ========== ========== ============== =============================

Cells of each unit at three lanes (``make synth``, ``build/synth/unit_counts.md``):

=========================== ========= ======= ============== =======
instance                    cells     flops   area (um2)     SRAMs
=========================== ========= ======= ============== =======
``u_canceller``             60,187    10,725  1,002,560      3
``u_canceller.lanes[0]``    18,975    3,380   316,525        1
``u_canceller.lanes[1]``    19,161    3,381   318,401        1
``u_canceller.lanes[2]``    19,188    3,381   318,684        1
``u_fft``                   20,541    1,554   256,426        4
``u_equalizer``             11,417    1,080   150,091        2
``u_neighbor0``             6,860     1,382   118,613
``u_neighbor1``             6,821     1,382   118,914
``u_derotator``             3,261     246     39,847
``u_regs``                  1,900     417     33,891
``u_delay``                 528       173     11,607         1
``u_egress``                353       169     9,995
top level with ingress      3,166     703     56,240
total                       115,034   17,831  1,798,184      10
=========================== ========= ======= ============== =======

The areas are before the scan swap. Scan flops raise the cell area to
2,057,666 um2, which the floorplan sizes the core from.

The FFT (20,541 against 13,000 planned) and the equalizer (11,417 against
6,000) are over their budgets, for the multiplier sizes that review
row R8 predicted. The lanes are under theirs.
