Bench run time and mutant survivors
===================================

The first complete bench passed all nine runs bit-exactly against the model,
but sign-off's ``bench`` check noted that the runs took 54 s together, over
the 40 s it allows, which makes gate-level simulation and mutants slow. The
time is in the design's own evaluation (about 170,000 core cycles a second),
not in the bench, so the cases were shortened instead. Each reset case now
runs one symbol after its reset and reads back coefficient, estimate and
reference words. The checks of spacing 2,161 and of ``EQUALIZER`` moved into
the third symbol of ``backpressure``.

=============== ================ ================= ===================
run             samples before   samples after     time after
=============== ================ ================= ===================
workload        6,645            6,645             7.0 s
reset_core      4,880            2,234             2.4 s
reset_fe        5,384            2,423             2.6 s
reset_both      2,724            2,234             2.6 s
backpressure    6,644            6,566             6.9 s
config_changes  4,484            2,245             2.6 s
boundaries      8,805            4,604             5.1 s
axil_collisions                                    1.1 s
reset_phases                                       1.1 s
total           46 to 54 s                         29.0 to 31.5 s
=============== ================ ================= ===================

Times are from ``tests/run_bench.sh`` on the shared machine, one run at a
time, at a load of 1 to 17.

Mutants
-------

The first ``mutants`` run (sign-off, seed 1) passed its bars with six
survivors, in 501 s::

    PASS  mutants      2 of 2 items passed, 501 s
      survivor 3 (all): rtl/fac_derotator.v:28: bit 1 of a constant inverted in 'value[16] ? 16'h8000 : 16'h7fff'
      survivor 12 (all): rtl/fac_canceller.v:74: u_canceller.error_active stuck at 1
      survivor 14 (all): rtl/fac_reset_sync.v:22: u_axil_reset.scan_mode stuck at 1
      survivor 92 (control): rtl/fac_equalizer.v:291: u_equalizer.sweep_active is never reset
      survivor 100 (control): rtl/fac_equalizer.v:367: u_equalizer.symbol_start inverted
      survivor 107 (control): rtl/fac_equalizer.v:400: '~carrier_upper' stuck at 1

Each got a better test or a reason, and the design was not changed:

======== ===================================================================
survivor outcome
======== ===================================================================
3        caught: ``reset_core`` and ``reset_both`` start with a full-scale
         beat at a 45 degree NCO phase that saturates the derotator, and
         read back the coefficients it updated
14       caught: every run now requires the ready outputs low on the first
         four edges of a port's clock after its reset rises
100      caught: ``backpressure`` writes ``EQUALIZER`` in the middle of a
         readout, which must keep the symbol's old fields
12       equivalent at the ports: in the first slot after a core reset every
         coefficient is still zero from the sweep and the received register
         holds its reset value, so the extra error is zero and carries no
         boundary. The idle collector ignores it and the lanes shift it into
         registers that already hold zero.
92       equivalent at the ports: in reset the flop follows ``sweep``, which
         the reset holds high, so EQ0 and EQ1 take zero at word 0 in every
         reset cycle and in the first cycle after it. The sweep writes that
         word again before anything reads it.
107      unreachable: the term acts only when an upper carrier meets the
         update pass on the upper side. The pass ends about 7,000 cycles after
         a readout's last carrier, and the next carrier needs a new collection
         of 2,048 samples, at least 350,000 cycles later.
======== ===================================================================

The survivors were checked against the mutants run's own mutated netlist with
the new bench; all 44 mutants that run had caught are still caught.

Survivors 12, 92 and 107
------------------------

The testbench drives and observes the ports only, as sign-off requires of it,
so the internal effects of 12 (an error pulse in the first slot) and 92 (the
flag's reset value) cannot be asserted. No directed case reaches 107 at all.
Each mutant was applied to a copy of the RTL, which the equivalence checker
then compared with the synthesized netlist of the real RTL
(``tools/equivalence.yaml``, two threads, 900 s budget). None of the proofs
closes, because the SRAMs stand as boxes with free outputs and the distances
involved are long:

======== ============================== ==========================================
mutant   start                          result
======== ============================== ==========================================
12       any power-up                   no proof after 791 s
92       any power-up                   differs at EQ0's write enable in the
                                        second cycle, while the core reset holds
92       any power-up, core reset off   no proof after 829 s
107      after a reset                  no proof when the budget ran out (886 s)
======== ============================== ==========================================

The reference itself passed the same job in 244 s. The three stay survivors,
with the reasons in the table above, and the bars allow for them.

Mutants run on the new bench
----------------------------

Sign-off's function checks (lock, design, bench, coverage, mutants, seed 1)
passed on the bench that adds the back-to-back read-back cases below::

    PASS  bench        14 of 14 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 863 s
      all      29 of 30 caught (2 others proved equivalent), survivor 12
      control  18 of 20 caught (0 others proved equivalent), survivors 92, 107

The runs took 29.1 s in sign-off's own measure, inside its 40 s. The draw and
the survivors are those of the first run.

Read-back against a new selection
---------------------------------

The interface specification said that a ``READBACK_SEL`` write cancels a
pending read-back. Two writes at the slave's smallest spacing (three
``axil_aclk`` cycles) show otherwise for an idle lane. The lane's word leaves
its SRAM before the second request reaches the canceller, lands one edge after
``readback_done`` fell and sets it again, and a missing memory named second
then leaves it set with the lane's word. The equalizer answers three edges
sooner and gets clear of the second write. It never cancels its own
read-back, but it is held off three cycles at most, so only a write at the
smallest spacing after such a hold could meet its older word. In
``workload``, ``backpressure`` and ``boundaries`` a probe outside the bench saw
an equalizer side held for two cycles at most.

The RTL is frozen, so the specification now gives the exact timing and asks
software to wait for ``readback_done`` before the next selection.
``axil_collisions`` checks the three cases on idle memories:

=============================== =========== ================= ===============
first, second write             spacing     ``readback_done`` data registers
=============================== =========== ================= ===============
EQ0 word 3, missing memory      3 cycles    low               EQ0 word
lane 0 word 48, missing memory  3 cycles    set               lane 0 word 48
lane 0 word 16, missing memory  4 cycles    low               lane 0 word 16
=============================== =========== ================= ===============

Not checked: an older equalizer word after a three-cycle hold, which needs a
symbol readout at an exact phase, and a second write that lands just as a
waiting lane read-back ends with its pass.
