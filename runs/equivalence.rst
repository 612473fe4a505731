Compare points on random cycles
===============================

Sign-off's ``rtl`` check proves the final netlist against the RTL register by
register. What it cannot decide rests on 64 random runs of 20,000 cycles, and
a note gives the count. The whole sign-off on the layout of 78f24a6 left
2,198 of 56,392 points there. The runs below are the check alone
(``signoff run signoff/fallow_fac.toml --only rtl``) on synthesized netlists
of b1a70fb, each written as an unplaced DEF, since the check reads the
netlist of ``files.def``::

    PASS  rtl          7 of 7 items passed, 1057 s
            note: not a full proof: 2087 of 56392 compare points rest on 20000 random cycles

Our own equivalence proof (``make equivalence``) passes on the same netlist,
because it is guided by the inner stages of synthesis::

    Verdict: EQUIVALENT (exit 0)

Where the points are
--------------------

Points of the committed netlist, from ``points.txt`` of that run:

============================================================ ======== ============
registers                                                    points   bits
============================================================ ======== ============
lane products (``er_zr_high`` and the other 15 of each lane)  960      4 to 23
lane sums (``filter_re``, ``filter_im``, ``update_*``)        278      about 10 to 32
lane accumulators and partial sums                            6        single bits
FFT products (``u_fft.antenna[*].u_multiplier``)              278      4 to 27
other products (equalizer, neighbors, derotator)              328      4 to 25
FFT bank words, ``a_sum``, ``twiddle_index``, neighbor sums   187
sine, cosine and twiddle tables                               50
total                                                         2,087
============================================================ ======== ============

So 1,244 points lie in the lanes and 843 elsewhere. Every register keeps its
RTL name and polarity, and none is retimed, shared or removed but the unread
``lanes[0].lane.error_valid_out``. Each point is therefore the next state of
one register, over logic that lies wholly between registers.

Cause
-----

Synthesis builds each product that it reports as a radix-4 (Booth) multiplier with a
carry-save tree and a single carry network. Each lane has 16 products of
16 x 8 bits, because the low byte's zero sign bit is dropped, and each of
its four filter and update sums is one tree of four rows. Sign-off reads the
RTL with Yosys, where a product becomes rows of AND gates added by a
carry-save tree of its own order. The two forms share no inner signals above
the lowest product bits. ABC's sweep (``&fraig -x -C 3000``, then
``&sat -a -z -C 3000``) therefore proves bits 0 to 3 of each product and
leaves the rest open.

The sums are open only because they read these products. A lone four-row sum
of the same widths, synthesized at the block's clock, proved in under a
second with the same commands. A lone 16 x 8 and 16 x 9 product pair left 31
of its 49 output bits open at 3,000 conflicts, and at 30,000 conflicts ABC
gave no answer within 15 minutes.

The check's time limit does not decide the count. With four times its limits
(``patience = 4``) ABC's second round ran 8 minutes instead of under 2, was
still stopped without an answer, and the points were the same 2,087. Run
alone without a limit on the leftovers of the whole sign-off, ABC took
24 minutes and still left 1,392 of its 9,842 outputs open.

Synthesis settings tried
------------------------

Cells, area (SRAMs included) and slack are synthesis's own figures, with
slack from its estimate of the layout. Open points are those of the ``rtl``
check on each netlist.

=================================== ========= ============ ========= ======== ========
synthesis                           cells     area (um2)   slack     open     in lanes
=================================== ========= ============ ========= ======== ========
as committed                        114,829   3,005,367    +0.16     2,087    1,244
hard-to-prove rewrites left out     114,623   2,999,644    +0.15     2,064    1,243
area as the goal                    114,575   2,998,354    +0.15     2,080    1,244
FFT multiplier kept as a module     115,236   3,004,800    +0.13     2,059    1,242
=================================== ========= ============ ========= ======== ========

Every setting kept all products in radix 4, and the 960 lane product points
and the 278 FFT product points stayed open in each run. The differences lie
in points that follow other logic. Sign-off flattens both designs before it
compares them, so a module kept around a product changes nothing. Synthesis
has no setting that picks the form of a product, so ``tools/synth.tcl``
stays as it is.

What stays unchecked
--------------------

The open points are covered by the random runs and by our own proof, but
sign-off's ``rtl`` check alone proves none of them. Listing the lanes under
``[[retimed]]`` would be wrong, since no register moved. The counts differ a
little between netlists of the same RTL (2,140, 2,171 and 2,198 on the
layouts signed off so far), while the product points stay the same.
